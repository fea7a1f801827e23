// Register file in the core domain and the core side of the register handshake.
// A request level from reg_clk is synchronized, the access is performed once, and
// the acknowledge level is held until the request falls. Writes of the settings
// that a line copies wait while a line start is on its way to the stages that copy
// them, so such a write never reaches a line that has already started. Reads of a
// shift-map record's first word fetch the whole record into a holding register.
module jdc_registers (
  input  logic         clk,
  input  logic         reset,
`ifdef JDC_1250
  input  logic         gate_reset,
`endif
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_write,
  input  logic [11:0]  request_address,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  acknowledge_data,

  input  logic         config_hold,

  input  logic         line_start,
  input  logic         pixel_framing_error,
  input  logic         reference_framing_error,
  input  logic         no_reference_line,

  output logic         map_read_request,
  output logic [6:0]   map_read_record,
  input  logic         map_read_done,
  input  logic [127:0] map_read_data,

  output logic         enable,
  output logic         enable_start,
  output logic         freeze,
  output logic [6:0]   search_lo,
  output logic [6:0]   search_hi,
  output logic [11:0]  center_coefficient,
  output logic [11:0]  near_coefficient,
  output logic [11:0]  far_coefficient,
  output logic [767:0] interp_table
);

  localparam logic [31:0] IDENTITY = 32'h4A44_4301;

  // request from reg_clk
  logic request_sync;

  jdc_synchronizer u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (request),
    .sync_out (request_sync)
  );

  // address decode
  logic [9:0] word_address;
  logic       is_control;
  logic       is_status;
  logic       is_search;
  logic       is_deblur;
  logic       is_deblur_side;
  logic       is_line_count;
  logic       is_noref_count;
  logic       is_interp;
  logic       is_setting;
  logic       is_map;
  logic [3:0] interp_phase;
  logic       interp_upper;
  logic [1:0] map_word;

  assign word_address   = request_address[11:2];
  assign is_control     = word_address == 10'h001;
  assign is_status      = word_address == 10'h002;
  assign is_search      = word_address == 10'h003;
  assign is_deblur      = word_address == 10'h004;
  assign is_deblur_side = word_address == 10'h005;
  assign is_line_count  = word_address == 10'h008;
  assign is_noref_count = word_address == 10'h009;
  assign is_interp      = word_address[9:5] == 5'b00010;
  assign is_setting     = is_search || is_deblur || is_deblur_side || is_interp;
  assign is_map         = word_address[9];
  assign interp_phase   = word_address[4:1];
  assign interp_upper   = word_address[0];
  assign map_word       = word_address[1:0];

  // The fields must hold while the core can sample them
  logic        request_sync_sampled;
  logic [44:0] request_fields_sampled;

  always_ff @(posedge clk) begin
    request_sync_sampled   <= request_sync;
    request_fields_sampled <= {request_write, request_address, request_wdata};
    if (!reset && request_sync && request_sync_sampled) begin
      assert ({request_write, request_address, request_wdata} == request_fields_sampled)
        else $error("request fields changed while the synchronized request was high");
    end
  end

  // After a core reset no access starts for 64 cycles. An acknowledge that the reset
  // cleared may already be in the port's synchronizer, and the port takes
  // acknowledge_data up to three reg_clk cycles later, so a repeated access must not
  // reload it before then.
  logic [5:0] restart_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_count <= 6'd63;
    end else if (restart_count != 6'd0) begin
      restart_count <= restart_count - 6'd1;
    end
  end

  // access sequencing
  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    MAP_WAIT = 2'd1,
    DONE     = 2'd2
  } state_t;

  state_t state;
  logic   start_access;
  logic   write_strobe;
  logic   read_strobe;
  logic   map_fetch;

  assign start_access = state == IDLE && request_sync && restart_count == 6'd0 && !(request_write && is_setting && config_hold);
  assign write_strobe = start_access && request_write;
  assign map_fetch    = start_access && !request_write && is_map && map_word == 2'd0;
  assign read_strobe  = start_access && !request_write && !map_fetch;

  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= IDLE;
      acknowledge      <= 1'b0;
      map_read_request <= 1'b0;
      map_read_record  <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (map_fetch) begin
            map_read_request <= 1'b1;
            map_read_record  <= word_address[8:2];
            state            <= MAP_WAIT;
          end else if (start_access) begin
            acknowledge <= 1'b1;
            state       <= DONE;
          end
        end
        MAP_WAIT: begin
          if (map_read_done) begin
            map_read_request <= 1'b0;
            acknowledge      <= 1'b1;
            state            <= DONE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // control, on the free-running clock
  logic [2:0] status;
  logic [2:0] status_clear;
  logic [2:0] status_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable       <= 1'b0;
      enable_start <= 1'b0;
      freeze       <= 1'b0;
    end else begin
      enable_start <= write_strobe && is_control && request_wdata[0] && !enable;
      if (write_strobe && is_control) begin
        enable <= request_wdata[0];
        freeze <= request_wdata[1];
      end
    end
  end

  // sticky status, a new error wins over a clear in the same cycle
  assign status_set   = {no_reference_line, reference_framing_error, pixel_framing_error};
  assign status_clear = write_strobe && is_status ? request_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 3'd0;
    end else begin
      status <= status & ~status_clear | status_set;
    end
  end

  // counters, cleared when enable is set
  logic [31:0] line_count;
  logic [31:0] noref_count;

  always_ff @(posedge clk) begin
    if (reset || enable_start) begin
      line_count  <= 32'd0;
      noref_count <= 32'd0;
    end else begin
      if (line_start) begin
        line_count <= line_count + 32'd1;
      end
      if (no_reference_line) begin
        noref_count <= noref_count + 32'd1;
      end
    end
  end

  // configuration, behind a clock gate that opens for writes
  logic              config_clk;
  logic signed [7:0] search_low;
  logic signed [7:0] search_high;
  logic [11:0]       deblur_center;
  logic [11:0]       deblur_near;
  logic [11:0]       deblur_far;
  logic [11:0]       interp [16][4];

  jdc_clock_gate u_config_gate (
    .clk         (clk),
`ifdef JDC_1250
    .enable      (write_strobe || gate_reset),
`else
    .enable      (write_strobe || reset),
`endif
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  function automatic logic [7:0] saturate(input logic [7:0] value);
    if ($signed(value) < -8'sd32) begin
      return 8'hE0;
    end else if ($signed(value) > 8'sd32) begin
      return 8'h20;
    end else begin
      return value;
    end
  endfunction

  always_ff @(posedge config_clk) begin
    if (reset) begin
      search_low    <= -8'sd32;
      search_high   <= 8'sd32;
      deblur_center <= 12'h400;
      deblur_near   <= 12'd0;
      deblur_far    <= 12'd0;
    end else begin
      if (is_search) begin
        search_low  <= saturate(request_wdata[7:0]);
        search_high <= saturate(request_wdata[23:16]);
      end
      if (is_deblur) begin
        deblur_center <= request_wdata[11:0];
      end
      if (is_deblur_side) begin
        deblur_near <= request_wdata[11:0];
        deblur_far  <= request_wdata[27:16];
      end
    end
  end

  // interpolator table, reset to linear interpolation
  for (genvar phase = 0; phase < 16; phase++) begin : g_phase
    always_ff @(posedge config_clk) begin
      if (reset) begin
        interp[phase][0] <= 12'd0;
        interp[phase][1] <= 12'(1024 - 64 * phase);
        interp[phase][2] <= 12'(64 * phase);
        interp[phase][3] <= 12'd0;
      end else if (is_interp && interp_phase == 4'(phase)) begin
        if (interp_upper) begin
          interp[phase][2] <= request_wdata[11:0];
          interp[phase][3] <= request_wdata[27:16];
        end else begin
          interp[phase][0] <= request_wdata[11:0];
          interp[phase][1] <= request_wdata[27:16];
        end
      end
    end

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      assign interp_table[48 * phase + 12 * tap +: 12] = interp[phase][tap];
    end
  end

  assign search_lo          = search_low[6:0];
  assign search_hi          = search_high[6:0];
  assign center_coefficient = deblur_center;
  assign near_coefficient   = deblur_near;
  assign far_coefficient    = deblur_far;

  // shift-map record holding register
  logic         map_clk;
  logic [127:0] map_record;

  jdc_clock_gate u_map_gate (
    .clk         (clk),
`ifdef JDC_1250
    .enable      (state == MAP_WAIT && map_read_done || gate_reset),
`else
    .enable      (state == MAP_WAIT && map_read_done || reset),
`endif
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (reset) begin
      map_record <= 128'd0;
    end else begin
      map_record <= map_read_data;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (word_address == 10'h000) begin
      read_value = IDENTITY;
    end
    if (is_control) begin
      read_value = {30'd0, freeze, enable};
    end
    if (is_status) begin
      read_value = {29'd0, status};
    end
    if (is_search) begin
      read_value = {8'd0, search_high, 8'd0, search_low};
    end
    if (is_deblur) begin
      read_value = {20'd0, deblur_center};
    end
    if (is_deblur_side) begin
      read_value = {4'd0, deblur_far, 4'd0, deblur_near};
    end
    if (is_line_count) begin
      read_value = line_count;
    end
    if (is_noref_count) begin
      read_value = noref_count;
    end
    if (is_interp && interp_upper) begin
      read_value = {4'd0, interp[interp_phase][3], 4'd0, interp[interp_phase][2]};
    end
    if (is_interp && !interp_upper) begin
      read_value = {4'd0, interp[interp_phase][1], 4'd0, interp[interp_phase][0]};
    end
    if (is_map) begin
      read_value = map_record[32 * map_word +: 32];
    end
  end

  // read holding register: no reset, because the acknowledge qualifies it and an
  // access completed just before a core reset must still return its data
  always_ff @(posedge clk) begin
    if (read_strobe) begin
      acknowledge_data <= read_value;
    end else if (state == MAP_WAIT && map_read_done) begin
      acknowledge_data <= map_read_data[31:0];
    end
  end

endmodule
