[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang synchronizer.sv ping_sequencer.sv samples_sent_checker.sv --top ping_sequencer
prep -top ping_sequencer

[files]
../../rtl/synchronizer.sv
../../rtl/ping_sequencer.sv
samples_sent_checker.sv
