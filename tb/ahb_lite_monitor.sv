// AHB-Lite slave response monitor

module ahb_lite_monitor #(
  parameter int WAIT_LIMIT = 2048
) (
  input  logic HCLK,
  input  logic HRESETn,
  input  logic enable,
  input  logic HSEL,
  input  logic [1:0] HTRANS,
  input  logic HREADY,
  input  logic HREADYOUT,
  input  logic HRESP,
  input  logic [31:0] HRDATA,
  output int transfers,
  output int error_responses
);

  logic data_phase;
  logic error_second;
  int waits;

  initial begin
    data_phase = 1'b0;
    error_second = 1'b0;
    waits = 0;
    transfers = 0;
    error_responses = 0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: AHB at %0t ps: %s", $time, message);

    // Block here, since a simulator may run on to the end of the time step after $finish
    $finish;
    wait (1'b0);
  endtask

  always @(posedge HCLK) begin
    if (!enable) begin
      data_phase = 1'b0;
      error_second = 1'b0;
    end else if (!HRESETn) begin

      if (HREADYOUT !== 1'b1 || HRESP !== 1'b0 || HRDATA !== '0)
        fail($sformatf("HREADYOUT=%b HRESP=%b HRDATA=%08x during bus reset", HREADYOUT, HRESP, HRDATA));
      data_phase = 1'b0;
      error_second = 1'b0;
    end else begin
      if ($isunknown({HREADYOUT, HRESP}))
        fail($sformatf("unknown response HREADYOUT=%b HRESP=%b", HREADYOUT, HRESP));

      // Two-cycle ERROR response
      if (error_second) begin
        if (!(HREADYOUT && HRESP))
          fail($sformatf("ERROR not completed in its second cycle (HREADYOUT=%b HRESP=%b)", HREADYOUT, HRESP));
        error_second = 1'b0;
      end else if (HREADYOUT && HRESP) begin
        fail("ERROR response with HREADYOUT high in its first cycle");
      end

      // Wait states only in a data phase
      if (!data_phase && (!HREADYOUT || HRESP))
        fail($sformatf("HREADYOUT=%b HRESP=%b outside a data phase", HREADYOUT, HRESP));

      if (data_phase) begin
        if (!HREADYOUT) begin
          waits++;
          if (waits > WAIT_LIMIT)
            fail($sformatf("HREADYOUT low for more than %0d cycles", WAIT_LIMIT));
          if (HRESP)
            error_second = 1'b1;
        end else begin
          transfers++;
          if (HRESP)
            error_responses++;
          data_phase = 1'b0;
        end
      end

      // Take a new address phase
      if (HSEL && HTRANS[1] && HREADY) begin
        data_phase = 1'b1;
        waits = 0;
      end
    end
  end

endmodule
