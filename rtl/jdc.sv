// Aube-JDC channel: one sensor tap's jitter deconvolver
module jdc #(
  parameter int LAGS = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  pix_in_tdata,
  input  logic         pix_in_tvalid,
  input  logic         pix_in_tuser,
  input  logic         pix_in_tlast,

  input  logic [127:0] ref_in_tdata,
  input  logic         ref_in_tvalid,
  input  logic         ref_in_tlast,
  output logic         ref_in_tready,

  output logic [31:0]  pix_out_tdata,
  output logic         pix_out_tvalid,
  output logic [15:0]  pix_out_tuser,
  output logic         pix_out_tlast,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  logic reset;
  logic register_reset;

`ifdef JDC_1250
  // The clock-gate enables take the same reset from a net of their own. On the shared
  // net they sat at the end of the reset tree, behind several buffer levels.
  logic core_synchronized_reset;
  logic gate_reset;

  jdc_reset_synchronizer u_core_reset (
    .clk                (clk),
    .reset_n_in         (rst_n),
    .test_mode          (test_mode),
    .synchronized_reset (core_synchronized_reset),
    .reset              (reset)
  );

  assign gate_reset = test_mode ? !rst_n : core_synchronized_reset;

  jdc_reset_synchronizer u_register_reset (
    .clk                (reg_clk),
    .reset_n_in         (reg_rst_n),
    .test_mode          (test_mode),
    .synchronized_reset (),
    .reset              (register_reset)
  );
`else
  jdc_reset_synchronizer u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  jdc_reset_synchronizer u_register_reset (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .test_mode  (test_mode),
    .reset      (register_reset)
  );
`endif

  // register port and registers
  logic         request;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  acknowledge_data;

  logic         enable;
  logic         enable_start;
  logic         freeze;
  logic [6:0]   search_lo;
  logic [6:0]   search_hi;
  logic [11:0]  center_coefficient;
  logic [11:0]  near_coefficient;
  logic [11:0]  far_coefficient;
  logic [767:0] interp_table;

  logic         map_read_request;
  logic [6:0]   map_read_record;
  logic         map_read_done;
  logic [127:0] map_read_data;

  logic         reference_framing_error;
  logic         no_reference_line;
  logic         pixel_framing_error;
  logic         config_hold;

  logic         line_valid;
  logic         line_start;
  logic         line_cut;
  logic [10:0]  line_beat;
  logic [31:0]  line_data;
  logic         start_candidate;

  jdc_register_port u_register_port (
    .reg_clk          (reg_clk),
    .reg_reset        (register_reset),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data)
  );

  jdc_registers u_registers (
    .clk                     (clk),
    .reset                   (reset),
`ifdef JDC_1250
    .gate_reset              (gate_reset),
`endif
    .scan_en                 (scan_en),
    .request                 (request),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_wdata           (request_wdata),
    .acknowledge             (acknowledge),
    .acknowledge_data        (acknowledge_data),
    .config_hold             (config_hold),
    .line_start              (line_start),
    .pixel_framing_error     (pixel_framing_error),
    .reference_framing_error (reference_framing_error),
    .no_reference_line       (no_reference_line),
    .map_read_request        (map_read_request),
    .map_read_record         (map_read_record),
    .map_read_done           (map_read_done),
    .map_read_data           (map_read_data),
    .enable                  (enable),
    .enable_start            (enable_start),
    .freeze                  (freeze),
    .search_lo               (search_lo),
    .search_hi               (search_hi),
    .center_coefficient      (center_coefficient),
    .near_coefficient        (near_coefficient),
    .far_coefficient         (far_coefficient),
    .interp_table            (interp_table)
  );

  // datapath clock, stopped once a disabled channel has drained
  logic datapath_clk;
  logic ingress_active;
  logic resampler_busy;
  logic deblur_busy;

  jdc_clock_gate u_datapath_gate (
    .clk         (clk),
`ifdef JDC_1250
    .enable      (gate_reset || enable || ingress_active || resampler_busy || deblur_busy),
`else
    .enable      (reset || enable || ingress_active || resampler_busy || deblur_busy),
`endif
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // pixel ingress
  jdc_pixel_ingress u_pixel_ingress (
    .clk             (clk),
    .gated_clk       (datapath_clk),
    .reset           (reset),
    .enable          (enable),
    .pix_in_tdata    (pix_in_tdata),
    .pix_in_tvalid   (pix_in_tvalid),
    .pix_in_tuser    (pix_in_tuser),
    .pix_in_tlast    (pix_in_tlast),
    .line_valid      (line_valid),
    .line_start      (line_start),
    .line_cut        (line_cut),
    .line_beat       (line_beat),
    .line_data       (line_data),
    .framing_error   (pixel_framing_error),
    .start_candidate (start_candidate),
    .active          (ingress_active)
  );

  // first line after enable, for the seeds of windows 0 and 1
  logic first_pending;
  logic line_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
      line_first    <= 1'b0;
    end else if (enable_start) begin
      first_pending <= 1'b1;
    end else if (line_start) begin
      first_pending <= 1'b0;
      line_first    <= first_pending;
    end
  end

  // seed loop: ring, correlator, peak search and shift map
  logic [3*(LAGS+1)*8-1:0] reference_bytes;
  logic [6:0]              reference_seed;
  logic                    reference_missing;
  logic [7:0]              reference_line_tag;
  logic                    reference_first_line;

  logic                    read_request;
  logic [6:0]              read_window;
  logic [6:0]              read_seed;
  logic [9:0]              read_even_address;
  logic [9:0]              read_odd_address;
  logic [2:0]              read_offset;
  logic                    read_odd_first;

  logic [3*LAGS*21-1:0]    sums;
  logic                    sums_valid;
  logic [6:0]              sums_window;
  logic [6:0]              sums_seed;
  logic                    sums_no_reference;
  logic [7:0]              sums_line_tag;
  logic                    sums_first_line;
  logic                    sums_cut;

  logic                    window_valid;
  logic [6:0]              window_index;
  logic [10:0]             window_shift;
  logic [1:0]              window_offset;
  logic                    window_no_reference;
  logic                    window_low_quality;

  logic                    record_valid;
  logic [6:0]              record_window;
  logic [127:0]            record;
  logic                    record_cut;

  logic [43:0]             previous_shift;
  logic [3:0]              previous_good;
  logic [21:0]             copy_shift;

  // reference stream, registered at the pins
  logic         stream_taken;
  logic [127:0] stream_data;
  logic         stream_last;
  logic         stream_ready_next;

  jdc_reference_port u_reference_port (
    .clk           (clk),
    .reset         (reset),
    .ref_in_tdata  (ref_in_tdata),
    .ref_in_tvalid (ref_in_tvalid),
    .ref_in_tlast  (ref_in_tlast),
    .ref_in_tready (ref_in_tready),
    .ready_next    (stream_ready_next),
    .beat_taken    (stream_taken),
    .beat_data     (stream_data),
    .beat_last     (stream_last)
  );

  jdc_reference_ring #(
    .LAGS (LAGS)
  ) u_reference_ring (
    .clk                     (clk),
    .reset                   (reset),
`ifdef JDC_1250
    .gate_reset              (gate_reset),
`endif
    .scan_en                 (scan_en),
    .enable                  (enable),
    .enable_start            (enable_start),
    .line_valid              (line_valid),
    .line_cut                (line_cut),
    .line_beat               (line_beat),
`ifdef JDC_1250
    .line_begin              (line_start),
`endif
    .stream_taken            (stream_taken),
    .stream_data             (stream_data),
    .stream_last             (stream_last),
    .stream_ready            (ref_in_tready),
    .stream_ready_next       (stream_ready_next),
    .read_request            (read_request),
    .read_window             (read_window),
    .read_seed               (read_seed),
    .read_even_address       (read_even_address),
    .read_odd_address        (read_odd_address),
    .read_offset             (read_offset),
    .read_odd_first          (read_odd_first),
    .reference_bytes         (reference_bytes),
    .reference_seed          (reference_seed),
    .reference_missing       (reference_missing),
    .reference_line_tag      (reference_line_tag),
    .reference_first_line    (reference_first_line),
    .reference_framing_error (reference_framing_error),
    .no_reference_line       (no_reference_line)
  );

  jdc_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk                  (clk),
    .reset                (reset),
    .line_valid           (line_valid),
    .line_cut             (line_cut),
    .line_data            (line_data),
    .line_beat            (line_beat),
    .reference_bytes      (reference_bytes),
    .reference_seed       (reference_seed),
    .reference_missing    (reference_missing),
    .reference_line_tag   (reference_line_tag),
    .reference_first_line (reference_first_line),
    .sums                 (sums),
    .sums_valid           (sums_valid),
    .sums_window          (sums_window),
    .sums_seed            (sums_seed),
    .sums_no_reference    (sums_no_reference),
    .sums_line_tag        (sums_line_tag),
    .sums_first_line      (sums_first_line),
    .sums_cut             (sums_cut)
  );

  jdc_peak_search #(
    .LAGS (LAGS)
  ) u_peak_search (
    .clk                 (clk),
    .reset               (reset),
`ifdef JDC_1250
    .gate_reset          (gate_reset),
`endif
    .scan_en             (scan_en),
    .enable_start        (enable_start),
    .line_valid          (line_valid),
    .line_beat           (line_beat),
    .line_first          (line_first),
    .search_lo           (search_lo),
    .search_hi           (search_hi),
    .sums                (sums),
    .sums_valid          (sums_valid),
    .sums_window         (sums_window),
    .sums_seed           (sums_seed),
    .sums_no_reference   (sums_no_reference),
    .sums_line_tag       (sums_line_tag),
    .sums_first_line     (sums_first_line),
    .sums_cut            (sums_cut),
    .previous_shift      (previous_shift),
    .previous_good       (previous_good),
    .copy_shift          (copy_shift),
    .window_valid        (window_valid),
    .window_index        (window_index),
    .window_shift        (window_shift),
    .window_offset       (window_offset),
    .window_no_reference (window_no_reference),
    .window_low_quality  (window_low_quality),
    .record_valid        (record_valid),
    .record_window       (record_window),
    .record              (record),
    .record_cut          (record_cut),
    .read_request        (read_request),
    .read_window         (read_window),
    .read_seed           (read_seed),
    .read_even_address   (read_even_address),
    .read_odd_address    (read_odd_address),
    .read_offset         (read_offset),
    .read_odd_first      (read_odd_first)
  );

  jdc_shift_map u_shift_map (
    .clk              (clk),
    .reset            (reset),
`ifdef JDC_1250
    .gate_reset       (gate_reset),
`endif
    .scan_en          (scan_en),
    .freeze           (freeze),
    .line_valid       (line_valid),
    .line_beat        (line_beat),
    .record_valid     (record_valid),
    .record_window    (record_window),
    .record           (record),
    .record_cut       (record_cut),
    .previous_shift   (previous_shift),
    .previous_good    (previous_good),
    .copy_shift       (copy_shift),
    .map_read_request (map_read_request),
    .map_read_record  (map_read_record),
    .map_read_done    (map_read_done),
    .map_read_data    (map_read_data)
  );

  // resampler and deblur
  logic        interp_valid;
  logic        interp_start;
  logic        interp_start_ahead;
  logic        interp_first;
  logic        interp_last;
  logic [31:0] interp_pixels;
  logic [14:0] interp_tuser;
  logic        start_in_flight;

  jdc_resampler u_resampler (
    .clk                 (clk),
    .gated_clk           (datapath_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .line_valid          (line_valid),
    .line_start          (line_start),
    .line_odd            (line_beat[0]),
    .line_data           (line_data),
    .window_valid        (window_valid),
    .window_shift        (window_shift),
    .window_offset       (window_offset),
    .window_no_reference (window_no_reference),
    .window_low_quality  (window_low_quality),
    .interp_table        (interp_table),
    .interp_valid        (interp_valid),
    .interp_start        (interp_start),
    .interp_start_ahead  (interp_start_ahead),
    .interp_first        (interp_first),
    .interp_last         (interp_last),
    .interp_pixels       (interp_pixels),
    .interp_tuser        (interp_tuser),
    .busy                (resampler_busy),
    .start_in_flight     (start_in_flight)
  );

  jdc_deblur u_deblur (
    .clk                (clk),
    .gated_clk          (datapath_clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .interp_valid       (interp_valid),
    .interp_start       (interp_start),
    .interp_start_ahead (interp_start_ahead),
    .interp_first       (interp_first),
    .interp_last        (interp_last),
    .interp_pixels      (interp_pixels),
    .interp_tuser       (interp_tuser),
    .center_coefficient (center_coefficient),
    .near_coefficient   (near_coefficient),
    .far_coefficient    (far_coefficient),
    .pix_out_tdata      (pix_out_tdata),
    .pix_out_tvalid     (pix_out_tvalid),
    .pix_out_tuser      (pix_out_tuser),
    .pix_out_tlast      (pix_out_tlast),
    .busy               (deblur_busy)
  );

  // settings writes wait while a line start is on its way to the working copies
  assign config_hold = start_candidate || start_in_flight;

endmodule
