// Pixel ingress: port registers on the live stream, then framing into internal
// lines. A line runs for 2,048 cycles, and from the point where the input breaks
// its framing we send zero pixels and drop the input. A start of line in that
// padding cuts the broken line short and starts the new one at once, flagged with
// line_cut, so every line the source starts is counted. The enable bit is sampled
// once more here, so the first beat we accept was captured with the datapath
// clock running.
module jdc_pixel_ingress (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,
  input  logic        enable,

  input  logic [31:0] pix_in_tdata,
  input  logic        pix_in_tvalid,
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,

  output logic        line_valid,
  output logic        line_start,
  output logic        line_cut,
  output logic [10:0] line_beat,
  output logic [31:0] line_data,

  output logic        framing_error,
  output logic        start_candidate,
  output logic        active
);

  typedef enum logic [1:0] {
    WAIT_START = 2'd0,
    IDLE       = 2'd1,
    RUN        = 2'd2,
    DROP       = 2'd3
  } mode_t;

  // port registers
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_user;
  logic        in_last;

  always_ff @(posedge gated_clk) begin
    in_data <= pix_in_tdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_user  <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= pix_in_tvalid;
      in_user  <= pix_in_tuser;
      in_last  <= pix_in_tlast;
    end
  end

  // framing state
  mode_t       mode;
  logic [10:0] beat;
  logic        broken;
  logic        last_pending;
  logic        accepting;

  mode_t       mode_next;
  logic [10:0] beat_next;
  logic        broken_next;
  logic        last_pending_next;
  logic        emit;
  logic        emit_start;
  logic        emit_cut;
  logic        emit_zero;
  logic        error;

  logic start_beat;
  logic other_beat;

  assign start_beat = in_valid && in_user;
  assign other_beat = in_valid && !in_user;

  always_comb begin
    mode_next         = mode;
    beat_next         = beat;
    broken_next       = broken;
    last_pending_next = last_pending;
    emit              = 1'b0;
    emit_start        = 1'b0;
    emit_cut          = 1'b0;
    emit_zero         = 1'b0;
    error             = 1'b0;

    case (mode)
      RUN: begin
        emit      = 1'b1;
        beat_next = beat + 11'd1;
        if (broken && start_beat && accepting) begin
          // start of line in the padding
          emit_start        = 1'b1;
          emit_cut          = 1'b1;
          error             = in_last;
          broken_next       = in_last;
          last_pending_next = !in_last;
          beat_next         = 11'd1;
        end else if (broken) begin
          emit_zero = 1'b1;
          if (start_beat) begin
            last_pending_next = !in_last;
          end else if (other_beat && in_last) begin
            last_pending_next = 1'b0;
          end
        end else if (!in_valid || in_user) begin
          emit_zero         = 1'b1;
          broken_next       = 1'b1;
          error             = 1'b1;
          if (start_beat) begin
            last_pending_next = !in_last;
          end
        end else if (in_last) begin
          last_pending_next = 1'b0;
          if (beat != 11'd2047) begin
            broken_next = 1'b1;
            error       = 1'b1;
          end
        end else if (beat == 11'd2047) begin
          error = 1'b1;
        end

        if (beat == 11'd2047 && !emit_cut) begin
          if (!accepting) begin
            mode_next = WAIT_START;
          end else if (last_pending_next) begin
            mode_next = DROP;
          end else begin
            mode_next = IDLE;
          end
        end
      end

      default: begin
        if (!accepting) begin
          mode_next = WAIT_START;
        end else if (start_beat || (mode == IDLE && other_beat)) begin
          // line start; a beat without TUSER while idle starts a broken line
          emit              = 1'b1;
          emit_start        = 1'b1;
          emit_zero         = !in_user;
          error             = !in_user || in_last;
          broken_next       = !in_user || in_last;
          last_pending_next = !in_last;
          beat_next         = 11'd1;
          mode_next         = RUN;
        end else if (mode == DROP && other_beat && in_last) begin
          mode_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode          <= WAIT_START;
      beat          <= 11'd0;
      broken        <= 1'b0;
      last_pending  <= 1'b0;
      accepting     <= 1'b0;
      line_valid    <= 1'b0;
      line_start    <= 1'b0;
      line_cut      <= 1'b0;
      line_beat     <= 11'd0;
      framing_error <= 1'b0;
    end else begin
      mode          <= mode_next;
      beat          <= beat_next;
      broken        <= broken_next;
      last_pending  <= last_pending_next;
      accepting     <= enable;
      line_valid    <= emit;
      line_start    <= emit_start;
      line_cut      <= emit_cut;
      line_beat     <= emit_start ? 11'd0 : beat;
      framing_error <= error;
    end
  end

  // line data, zero where the line is broken
  always_ff @(posedge gated_clk) begin
    if (emit && !emit_zero) begin
      line_data <= in_data;
    end else begin
      line_data <= 32'd0;
    end
  end

  assign start_candidate = emit_start;
  assign active          = accepting || mode == RUN;

endmodule
