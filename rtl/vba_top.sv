// ============================================================================
// vba_top.sv : Hendaye-VBA top level
// ============================================================================
module vba_top
  import vba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Depth and configuration stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  // Record stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast
);

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]            scan_unused;
  logic [SLICES-1:0][3:0] slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================
  localparam int UNIT_INTAKE   = 0;
  localparam int UNIT_CONFIG   = 1;
  localparam int UNIT_DISPATCH = 2;
  localparam int UNIT_XBAR     = 3;
  localparam int UNIT_RECORDS  = 4;

  logic [SLICES-1:0] slice_rst_n;
  logic [4:0]        unit_rst_n;

  vba_reset_sync #(
    .UNITS (5)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .unit_rst_n  (unit_rst_n)
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  logic [127:0]                         head_data;
  logic                                 cfg_beat_valid;
  logic [2:0]                           cfg_beat_index;
  logic                                 cfg_accept;
  logic [7:0]                           width_beats;
  logic [10:0]                          height;
  logic                                 size_valid;
  logic [15:0]                          frame_number;
  logic                                 frame_start;
  logic                                 config_busy;
  logic                                 depth_valid;
  logic                                 depth_ready;
  logic                                 frame_close;
  logic                                 close_truncated;
  logic                                 close_length_error;
  logic [7:0]                           close_discards;
  logic                                 eof_sent;
  logic                                 dispatch_empty;
  logic                                 xbar_empty;

  logic [SLICES-1:0]                    cfg_valid;
  logic [SLICES-1:0][CFG_ADDR_W-1:0]    cfg_addr;
  logic [SLICES-1:0][31:0]              cfg_data;
  logic [SLICES-1:0][LANES-1:0]         job_valid;
  logic [SLICES-1:0][JOB_W-1:0]         job_data;
  logic [SLICES-1:0][LANES-1:0]         job_credit;
  logic [SLICES-1:0][LANES-1:0]         kout_valid;
  logic [SLICES-1:0][KOUT_W*LANES-1:0]  kout_data;
  logic [SLICES-1:0][LANES-1:0]         kout_credit;
  logic [SLICES-1:0][SUBBANKS-1:0]      kin_valid;
  logic [SLICES-1:0][KEY_W*SUBBANKS-1:0] kin_data;
  logic [SLICES-1:0][SUBBANKS-1:0]      kin_credit;
  logic [SLICES-1:0]                    rec_valid;
  logic [SLICES-1:0][REC_W-1:0]         rec_data;
  logic [SLICES-1:0]                    rec_credit;
  logic [SLICES-1:0]                    slice_idle;
  logic [SLICES-1:0][LANES-1:0]         band_drop;

  // ==========================================================================
  // Units
  // ==========================================================================
  vba_intake u_intake (
    .clk                (clk),
    .rst_n              (unit_rst_n[UNIT_INTAKE]),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .head_data          (head_data),
    .cfg_beat_valid     (cfg_beat_valid),
    .cfg_beat_index     (cfg_beat_index),
    .cfg_accept         (cfg_accept),
    .width_beats        (width_beats),
    .height             (height),
    .size_valid         (size_valid),
    .frame_start        (frame_start),
    .depth_valid        (depth_valid),
    .depth_ready        (depth_ready),
    .frame_close        (frame_close),
    .close_truncated    (close_truncated),
    .close_length_error (close_length_error),
    .close_discards     (close_discards),
    .eof_sent           (eof_sent)
  );

  vba_config u_config (
    .clk          (clk),
    .rst_n        (unit_rst_n[UNIT_CONFIG]),
    .beat_valid   (cfg_beat_valid),
    .beat_index   (cfg_beat_index),
    .beat_data    (head_data),
    .accept       (cfg_accept),
    .width_beats  (width_beats),
    .height       (height),
    .size_valid   (size_valid),
    .frame_number (frame_number),
    .frame_start  (frame_start),
    .busy         (config_busy),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data)
  );

  vba_dispatch u_dispatch (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_DISPATCH]),
    .depth_valid (depth_valid),
    .depth_data  (head_data),
    .depth_ready (depth_ready),
    .width_beats (width_beats),
    .frame_start (frame_start),
    .job_valid   (job_valid),
    .job_data    (job_data),
    .job_credit  (job_credit),
    .empty       (dispatch_empty)
  );

  vba_xbar u_xbar (
    .clk         (clk),
    .rst_n       (unit_rst_n[UNIT_XBAR]),
    .kout_valid  (kout_valid),
    .kout_data   (kout_data),
    .kout_credit (kout_credit),
    .kin_valid   (kin_valid),
    .kin_data    (kin_data),
    .kin_credit  (kin_credit),
    .empty       (xbar_empty)
  );

  vba_records u_records (
    .clk                (clk),
    .rst_n              (unit_rst_n[UNIT_RECORDS]),
    .scan_en            (scan_en),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_credit         (rec_credit),
    .slice_idle         (slice_idle),
    .band_drop          (band_drop),
    .frame_number       (frame_number),
    .frame_close        (frame_close),
    .close_truncated    (close_truncated),
    .close_length_error (close_length_error),
    .close_discards     (close_discards),
    .dispatch_empty     (dispatch_empty),
    .xbar_empty         (xbar_empty),
    .config_busy        (config_busy),
    .eof_sent           (eof_sent),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  // Instance names are fixed (0 SW, 1 SE, 2 NW, 3 NE), so the four are
  // written out rather than generated.
  vba_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (slice_scan_out[0]),
    .job_valid   (job_valid[0]),
    .job_data    (job_data[0]),
    .job_credit  (job_credit[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_data    (cfg_data[0]),
    .kout_valid  (kout_valid[0]),
    .kout_data   (kout_data[0]),
    .kout_credit (kout_credit[0]),
    .kin_valid   (kin_valid[0]),
    .kin_data    (kin_data[0]),
    .kin_credit  (kin_credit[0]),
    .rec_valid   (rec_valid[0]),
    .rec_data    (rec_data[0]),
    .rec_credit  (rec_credit[0]),
    .idle        (slice_idle[0]),
    .band_drop   (band_drop[0])
  );

  vba_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (slice_scan_out[1]),
    .job_valid   (job_valid[1]),
    .job_data    (job_data[1]),
    .job_credit  (job_credit[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_data    (cfg_data[1]),
    .kout_valid  (kout_valid[1]),
    .kout_data   (kout_data[1]),
    .kout_credit (kout_credit[1]),
    .kin_valid   (kin_valid[1]),
    .kin_data    (kin_data[1]),
    .kin_credit  (kin_credit[1]),
    .rec_valid   (rec_valid[1]),
    .rec_data    (rec_data[1]),
    .rec_credit  (rec_credit[1]),
    .idle        (slice_idle[1]),
    .band_drop   (band_drop[1])
  );

  vba_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (slice_scan_out[2]),
    .job_valid   (job_valid[2]),
    .job_data    (job_data[2]),
    .job_credit  (job_credit[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_data    (cfg_data[2]),
    .kout_valid  (kout_valid[2]),
    .kout_data   (kout_data[2]),
    .kout_credit (kout_credit[2]),
    .kin_valid   (kin_valid[2]),
    .kin_data    (kin_data[2]),
    .kin_credit  (kin_credit[2]),
    .rec_valid   (rec_valid[2]),
    .rec_data    (rec_data[2]),
    .rec_credit  (rec_credit[2]),
    .idle        (slice_idle[2]),
    .band_drop   (band_drop[2])
  );

  vba_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (slice_scan_out[3]),
    .job_valid   (job_valid[3]),
    .job_data    (job_data[3]),
    .job_credit  (job_credit[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_data    (cfg_data[3]),
    .kout_valid  (kout_valid[3]),
    .kout_data   (kout_data[3]),
    .kout_credit (kout_credit[3]),
    .kin_valid   (kin_valid[3]),
    .kin_data    (kin_data[3]),
    .kin_credit  (kin_credit[3]),
    .rec_valid   (rec_valid[3]),
    .rec_data    (rec_data[3]),
    .rec_credit  (rec_credit[3]),
    .idle        (slice_idle[3]),
    .band_drop   (band_drop[3])
  );

endmodule
