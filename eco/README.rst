ECO 1
=====

Release 1.2 adds the SAMPLE_SENT interrupt, bit 2 of IRQ_ENABLE and the SAMPLES_SENT count at 0x05C, which the
interface document describes. The change is made as a functional ECO on the routed layout of release 1.1, so the
sources of release 1.1 stay frozen in the repository and the change is kept here as a patch.

``eco1.patch`` holds the whole source change of ECO 1 against the frozen design.json, rtl, tb, model and tests:

* the RTL change in the ping sequencer and the AHB register block
* the reference model, its self-check and the regenerated case scripts
* the testbench checks of the new registers, most of them in the new ``tb/sample_sent_checks.svh``
* a proof of the count under ``tests/formal``

The text at the top of the patch says what each file's change is. ``patch`` skips that text.

Applying the patch
------------------

You never apply the patch in the repository. ``make eco-sources`` copies design.json, rtl, tb, model and tests
into ``$(BUILD)/swath_bp_eco1/src``, applies ``eco/eco1.patch`` there with ``patch -p1 --fuzz=0`` and writes
``$(BUILD)/swath_bp_eco1/design.json`` with every path prefixed by the copy's folder. A patch that does not
apply exactly stops the target. ``make eco-bench`` then runs the sign-off of the patched copy from the project
root::

    make eco-sources BUILD=build
    signoff run signoff/swath_bp_eco1.toml -D build=build --only design,bench

The testbench runs from the project root, so the patched bench finds its cases from the path of its own source
file, under ``$(BUILD)/swath_bp_eco1/src/tests/cases``.

To check the model and run the proof on the patched copy::

    python3 build/swath_bp_eco1/src/model/test_model.py
    python3 build/swath_bp_eco1/src/tests/formal/samples_sent_proof.py

Changing the patch
------------------

Make the change in a copy of the frozen sources, regenerate the cases with ``model/generate_cases.py`` there,
and write the patch again with ``diff -ruN`` from the root of the frozen sources (``a/``) to the copy
(``b/``), keeping the text at its top. Because other changes to ``tb/swath_bp_tb.sv`` may come after it, the
patch keeps its lines there few and short, so that it still applies with no fuzz.
