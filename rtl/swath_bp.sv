// Swath beam processor

module swath_bp #(
  parameter int LANES = 5
) (
  input  logic clk_bp,
  input  logic rst_bp_n,
  input  logic HCLK,
  input  logic HRESETn,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  output logic clk_fe_out,
  input  logic stave_valid,
  output logic stave_ready,
  input  logic [31:0] stave_data,
  input  logic [5:0] stave_index,
  input  logic stave_period,
  output logic beam_valid,
  input  logic beam_ready,
  output logic [31:0] beam_data,
  output logic [7:0] beam_index,
  output logic [15:0] beam_ping,
  input  logic HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0] HTRANS,
  input  logic HWRITE,
  input  logic [2:0] HSIZE,
  input  logic [31:0] HWDATA,
  input  logic HREADY,
  output logic HREADYOUT,
  output logic [31:0] HRDATA,
  output logic HRESP,
  output logic irq
);

  // Clocks and resets
  logic clk_bp_root;
  logic clk_mem_root;
  logic clk_fe_root;
  logic hclk_root;
  logic rst_bp_sync_n;
  logic rst_mem_sync_n;
  logic rst_fe_sync_n;
  logic hreset_sync_n;
  logic core_reset_hclk;
  logic [1:0] bp_phase;
  logic write_window;

  // Ingest
  logic ingest_run;
  logic switch_request;
  logic [3:0] history_write_enable;
  logic [8:0] history_address;
  logic [31:0] history_write_data;
  logic [2:0] closed_count;
  logic [4:0] sample_slot;
  logic [31:0] slot_valid;
  logic [15:0] sample_ping;
  logic sample_page;
  logic active_page;
  logic sample_open;
  logic synced;
  logic [15:0] index_errors;
  logic [15:0] ping_count;

  // Matched filter
  logic filter_start;
  logic [2:0] filter_start_seq;
  logic filter_busy;
  logic filter_done;
  logic [3:0] filter_shift;
  logic [2:0] filter_seq;
  logic [6:0] filter_released;
  logic [3:0] history_read_enable;
  logic [8:0] history_read_address [4];
  logic [31:0] history_read_data [4];
  logic tap_read_enable;
  logic [8:0] tap_read_address;
  logic [31:0] tap_read_data;
  logic [3:0] sector_write_enable;
  logic [7:0] sector_write_address [4];
  logic [31:0] sector_write_data [4];

  // Beamformer
  logic beam_start;
  logic [2:0] beam_start_seq;
  logic beam_start_page;
  logic beam_busy;
  logic beam_done;
  logic [3:0] beam_shift;
  logic [3:0] sector_read_enable;
  logic [7:0] sector_read_address [4];
  logic [31:0] sector_read_data [4];
  logic table_read_enable;
  logic [8:0] table_read_address;
  logic [31:0] table_read_data;
  logic result_valid;
  logic [7:0] result_rank;
  logic [31:0] result_data;
  logic result_half;

  // Merger
  logic merge_start;
  logic [2:0] merge_start_seq;
  logic [15:0] merge_start_ping;
  logic merge_busy;
  logic merge_done;
  logic merge_write_enable;
  logic [8:0] merge_write_address;
  logic [31:0] merge_write_data;
  logic merge_read_enable;
  logic [8:0] merge_read_address;
  logic [31:0] merge_read_data;

  // Coefficient port 0
  logic coeff_p0_enable;
  logic coeff_p0_write;
  logic [8:0] coeff_p0_address;
  logic [31:0] coeff_p0_write_data;
  logic [31:0] coeff_p0_read_data;

  // Host handshake
  logic run;
  logic host_request;
  logic host_request_synced;
  logic host_write;
  logic [11:0] host_address;
  logic [31:0] host_write_data;
  logic host_acknowledge;
  logic host_error;
  logic [31:0] host_read_data;
  logic core_irq;

  // Generate clocks and resets
  clock_reset u_clock_reset (
    .clk_bp          (clk_bp),
    .scan_clk        (scan_clk),
    .HCLK            (HCLK),
    .test_mode       (test_mode),
    .rst_bp_n        (rst_bp_n),
    .HRESETn         (HRESETn),
    .clk_bp_root     (clk_bp_root),
    .clk_mem_root    (clk_mem_root),
    .clk_fe_root     (clk_fe_root),
    .hclk_root       (hclk_root),
    .rst_bp_sync_n   (rst_bp_sync_n),
    .rst_mem_sync_n  (rst_mem_sync_n),
    .rst_fe_sync_n   (rst_fe_sync_n),
    .hreset_sync_n   (hreset_sync_n),
    .core_reset_hclk (core_reset_hclk),
    .bp_phase        (bp_phase),
    .write_window    (write_window)
  );

  assign clk_fe_out = clk_fe_root;

  // Tie scan outputs
  // The chains are stitched after placement and drive these ports there.
  assign scan_out = '0;

  // Ingest staves
  stave_ingest u_stave_ingest (
    .clk                  (clk_fe_root),
    .rst_n                (rst_fe_sync_n),
    .test_mode            (test_mode),
    .bp_phase             (bp_phase),
    .write_window         (write_window),
    .run                  (ingest_run),
    .switch_request       (switch_request),
    .stave_valid          (stave_valid),
    .stave_data           (stave_data),
    .stave_index          (stave_index),
    .stave_period         (stave_period),
    .stave_ready          (stave_ready),
    .history_write_enable (history_write_enable),
    .history_address      (history_address),
    .history_write_data   (history_write_data),
    .filter_seq           (filter_seq),
    .filter_released      (filter_released),
    .closed_count         (closed_count),
    .sample_slot          (sample_slot),
    .slot_valid           (slot_valid),
    .sample_ping          (sample_ping),
    .sample_page          (sample_page),
    .active_page          (active_page),
    .sample_open          (sample_open),
    .synced               (synced),
    .index_errors         (index_errors),
    .ping_count           (ping_count)
  );

  // Store stave history

  sram_512x32 u_history_0 (
    .clk_mem       (clk_mem_root),
    .rst_mem_n     (rst_mem_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .p0_enable     (history_write_enable[0]),
    .p0_write      (1'b1),
    .p0_mask       (4'hf),
    .p0_address    (history_address),
    .p0_write_data (history_write_data),
    .p0_read_data  (),
    .p1_enable     (history_read_enable[0]),
    .p1_address    (history_read_address[0]),
    .p1_read_data  (history_read_data[0])
  );

  sram_512x32 u_history_1 (
    .clk_mem       (clk_mem_root),
    .rst_mem_n     (rst_mem_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .p0_enable     (history_write_enable[1]),
    .p0_write      (1'b1),
    .p0_mask       (4'hf),
    .p0_address    (history_address),
    .p0_write_data (history_write_data),
    .p0_read_data  (),
    .p1_enable     (history_read_enable[1]),
    .p1_address    (history_read_address[1]),
    .p1_read_data  (history_read_data[1])
  );

  sram_512x32 u_history_2 (
    .clk_mem       (clk_mem_root),
    .rst_mem_n     (rst_mem_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .p0_enable     (history_write_enable[2]),
    .p0_write      (1'b1),
    .p0_mask       (4'hf),
    .p0_address    (history_address),
    .p0_write_data (history_write_data),
    .p0_read_data  (),
    .p1_enable     (history_read_enable[2]),
    .p1_address    (history_read_address[2]),
    .p1_read_data  (history_read_data[2])
  );

  sram_512x32 u_history_3 (
    .clk_mem       (clk_mem_root),
    .rst_mem_n     (rst_mem_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .p0_enable     (history_write_enable[3]),
    .p0_write      (1'b1),
    .p0_mask       (4'hf),
    .p0_address    (history_address),
    .p0_write_data (history_write_data),
    .p0_read_data  (),
    .p1_enable     (history_read_enable[3]),
    .p1_address    (history_read_address[3]),
    .p1_read_data  (history_read_data[3])
  );

  // Filter sectors
  matched_filter #(
    .LANES (LANES)
  ) u_matched_filter (
    .clk                  (clk_bp_root),
    .rst_n                (rst_bp_sync_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .bp_phase             (bp_phase),
    .start                (filter_start),
    .start_seq            (filter_start_seq),
    .busy                 (filter_busy),
    .done                 (filter_done),
    .filter_shift         (filter_shift),
    .sample_slot          (sample_slot),
    .slot_valid           (slot_valid),
    .filter_seq           (filter_seq),
    .filter_released      (filter_released),
    .history_read_enable  (history_read_enable),
    .history_read_address (history_read_address),
    .history_read_data    (history_read_data),
    .tap_read_enable      (tap_read_enable),
    .tap_read_address     (tap_read_address),
    .tap_read_data        (tap_read_data),
    .sector_write_enable  (sector_write_enable),
    .sector_write_address (sector_write_address),
    .sector_write_data    (sector_write_data)
  );

  // Store filtered sectors

  sram_256x32 u_sector_0 (
    .clk_mem       (clk_mem_root),
    .rst_mem_n     (rst_mem_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .p0_enable     (sector_write_enable[0]),
    .p0_write      (1'b1),
    .p0_mask       (4'hf),
    .p0_address    (sector_write_address[0]),
    .p0_write_data (sector_write_data[0]),
    .p0_read_data  (),
    .p1_enable     (sector_read_enable[0]),
    .p1_address    (sector_read_address[0]),
    .p1_read_data  (sector_read_data[0])
  );

  sram_256x32 u_sector_1 (
    .clk_mem       (clk_mem_root),
    .rst_mem_n     (rst_mem_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .p0_enable     (sector_write_enable[1]),
    .p0_write      (1'b1),
    .p0_mask       (4'hf),
    .p0_address    (sector_write_address[1]),
    .p0_write_data (sector_write_data[1]),
    .p0_read_data  (),
    .p1_enable     (sector_read_enable[1]),
    .p1_address    (sector_read_address[1]),
    .p1_read_data  (sector_read_data[1])
  );

  sram_256x32 u_sector_2 (
    .clk_mem       (clk_mem_root),
    .rst_mem_n     (rst_mem_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .p0_enable     (sector_write_enable[2]),
    .p0_write      (1'b1),
    .p0_mask       (4'hf),
    .p0_address    (sector_write_address[2]),
    .p0_write_data (sector_write_data[2]),
    .p0_read_data  (),
    .p1_enable     (sector_read_enable[2]),
    .p1_address    (sector_read_address[2]),
    .p1_read_data  (sector_read_data[2])
  );

  sram_256x32 u_sector_3 (
    .clk_mem       (clk_mem_root),
    .rst_mem_n     (rst_mem_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .p0_enable     (sector_write_enable[3]),
    .p0_write      (1'b1),
    .p0_mask       (4'hf),
    .p0_address    (sector_write_address[3]),
    .p0_write_data (sector_write_data[3]),
    .p0_read_data  (),
    .p1_enable     (sector_read_enable[3]),
    .p1_address    (sector_read_address[3]),
    .p1_read_data  (sector_read_data[3])
  );

  // Store taps and beam tables

  sram_512x32 u_coefficients (
    .clk_mem       (clk_mem_root),
    .rst_mem_n     (rst_mem_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .p0_enable     (coeff_p0_enable),
    .p0_write      (coeff_p0_write),
    .p0_mask       (4'hf),
    .p0_address    (coeff_p0_address),
    .p0_write_data (coeff_p0_write_data),
    .p0_read_data  (coeff_p0_read_data),
    .p1_enable     (tap_read_enable),
    .p1_address    (tap_read_address),
    .p1_read_data  (tap_read_data)
  );

  assign table_read_data = coeff_p0_read_data;

  // Form beams
  beamformer #(
    .LANES (LANES)
  ) u_beamformer (
    .clk                 (clk_bp_root),
    .rst_n               (rst_bp_sync_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .bp_phase            (bp_phase),
    .start               (beam_start),
    .start_seq           (beam_start_seq),
    .start_page          (beam_start_page),
    .busy                (beam_busy),
    .done                (beam_done),
    .beam_shift          (beam_shift),
    .sector_read_enable  (sector_read_enable),
    .sector_read_address (sector_read_address),
    .sector_read_data    (sector_read_data),
    .table_read_enable   (table_read_enable),
    .table_read_address  (table_read_address),
    .table_read_data     (table_read_data),
    .result_valid        (result_valid),
    .result_rank         (result_rank),
    .result_data         (result_data),
    .result_half         (result_half)
  );

  // Merge beams in angle order
  swath_merger u_swath_merger (
    .clk                 (clk_bp_root),
    .rst_n               (rst_bp_sync_n),
    .bp_phase            (bp_phase),
    .result_valid        (result_valid),
    .result_rank         (result_rank),
    .result_data         (result_data),
    .result_half         (result_half),
    .start               (merge_start),
    .start_seq           (merge_start_seq),
    .start_ping          (merge_start_ping),
    .busy                (merge_busy),
    .done                (merge_done),
    .merge_write_enable  (merge_write_enable),
    .merge_write_address (merge_write_address),
    .merge_write_data    (merge_write_data),
    .merge_read_enable   (merge_read_enable),
    .merge_read_address  (merge_read_address),
    .merge_read_data     (merge_read_data),
    .beam_valid          (beam_valid),
    .beam_ready          (beam_ready),
    .beam_data           (beam_data),
    .beam_index          (beam_index),
    .beam_ping           (beam_ping)
  );


  sram_512x32 u_merge (
    .clk_mem       (clk_mem_root),
    .rst_mem_n     (rst_mem_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .p0_enable     (merge_write_enable),
    .p0_write      (1'b1),
    .p0_mask       (4'hf),
    .p0_address    (merge_write_address),
    .p0_write_data (merge_write_data),
    .p0_read_data  (),
    .p1_enable     (merge_read_enable),
    .p1_address    (merge_read_address),
    .p1_read_data  (merge_read_data)
  );

  // Sequence pings
  ping_sequencer u_ping_sequencer (
    .clk                 (clk_bp_root),
    .rst_n               (rst_bp_sync_n),
    .bp_phase            (bp_phase),
    .run                 (run),
    .ingest_run          (ingest_run),
    .closed_count        (closed_count),
    .sample_ping         (sample_ping),
    .sample_page         (sample_page),
    .active_page         (active_page),
    .sample_open         (sample_open),
    .synced              (synced),
    .index_errors        (index_errors),
    .ping_count          (ping_count),
    .switch_request      (switch_request),
    .filter_start        (filter_start),
    .filter_start_seq    (filter_start_seq),
    .filter_busy         (filter_busy),
    .filter_done         (filter_done),
    .beam_start          (beam_start),
    .beam_start_seq      (beam_start_seq),
    .beam_start_page     (beam_start_page),
    .beam_busy           (beam_busy),
    .beam_done           (beam_done),
    .merge_start         (merge_start),
    .merge_start_seq     (merge_start_seq),
    .merge_start_ping    (merge_start_ping),
    .merge_busy          (merge_busy),
    .merge_done          (merge_done),
    .filter_shift        (filter_shift),
    .beam_shift          (beam_shift),
    .table_read_enable   (table_read_enable),
    .table_read_address  (table_read_address),
    .coeff_p0_enable     (coeff_p0_enable),
    .coeff_p0_write      (coeff_p0_write),
    .coeff_p0_address    (coeff_p0_address),
    .coeff_p0_write_data (coeff_p0_write_data),
    .coeff_p0_read_data  (coeff_p0_read_data),
    .host_request        (host_request_synced),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_write_data     (host_write_data),
    .host_acknowledge    (host_acknowledge),
    .host_error          (host_error),
    .host_read_data      (host_read_data),
    .beam_port_valid     (beam_valid),
    .beam_port_ready     (beam_ready),
    .core_irq            (core_irq)
  );

  // Synchronize host request
  // It resets to 1, so a request still high when the core leaves reset is
  // not seen as a new one.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_bp_root),
    .rst_n (rst_bp_sync_n),
    .d     (host_request),
    .q     (host_request_synced)
  );

  // Decode the bus
  ahb_regs u_ahb_regs (
    .clk              (hclk_root),
    .rst_n            (hreset_sync_n),
    .HRESETn          (HRESETn),
    .core_reset       (core_reset_hclk),
    .HSEL             (HSEL),
    .HADDR            (HADDR),
    .HTRANS           (HTRANS),
    .HWRITE           (HWRITE),
    .HSIZE            (HSIZE),
    .HWDATA           (HWDATA),
    .HREADY           (HREADY),
    .HREADYOUT        (HREADYOUT),
    .HRDATA           (HRDATA),
    .HRESP            (HRESP),
    .run              (run),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_write_data  (host_write_data),
    .host_acknowledge (host_acknowledge),
    .host_error       (host_error),
    .host_read_data   (host_read_data),
    .core_irq         (core_irq),
    .irq              (irq)
  );

endmodule
