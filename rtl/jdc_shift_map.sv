// Shift map: two 64 x 256 SRAMs holding the records of the current and the previous line.
// Records are paired and written one word every 32 cycles; the writer changes maps after word 63,
// or after the last record of a line cut short, unless freeze holds the read-out map. The previous
// line's shifts are prefetched one word per two windows for the seeds, records 0 and 1 of each line
// are kept in registers for the next line's windows 0 and 1, and register reads of the read-out map
// fill the cycles between prefetches.
module jdc_shift_map (
  input  logic          clk,
  input  logic          reset,
`ifdef JDC_1250
  input  logic          gate_reset,
`endif
  input  logic          scan_en,

  input  logic          freeze,
  input  logic          line_valid,
  input  logic [10:0]   line_beat,

  input  logic          record_valid,
  input  logic [6:0]    record_window,
  input  logic [127:0]  record,
  input  logic          record_cut,

  output logic [43:0]   previous_shift,
  output logic [3:0]    previous_good,
  output logic [21:0]   copy_shift,

  input  logic          map_read_request,
  input  logic [6:0]    map_read_record,
  output logic          map_read_done,
  output logic [127:0]  map_read_data
);

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------

  logic         write_now;
  logic         line_done;
  logic         writer_map;
  logic         prefetch_map;
  logic         pairing_clock;
  logic [127:0] pairing;

  // the last record of a cut line is written at once, alone when its window is even
  assign write_now = record_valid && (record_window[0] || record_cut);
  assign line_done = write_now && ((record_window == 7'd127) || record_cut);

  jdc_clock_gate u_pairing_gate (
    .clk         (clk),
`ifdef JDC_1250
    .enable      ((record_valid && !record_window[0]) || gate_reset),
`else
    .enable      ((record_valid && !record_window[0]) || reset),
`endif
    .test_enable (scan_en),
    .gated_clk   (pairing_clock)
  );

  always_ff @(posedge pairing_clock) begin
    pairing <= record;
  end

  // the writer changes maps once word 63 is written; freeze keeps the read-out map
  always_ff @(posedge clk) begin
    if (reset) begin
      writer_map   <= 1'b0;
      prefetch_map <= 1'b1;
    end else if (line_done) begin
      writer_map   <= freeze ? writer_map : !writer_map;
      prefetch_map <= writer_map;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && (record_window == 7'd1)) begin
      copy_shift <= {record[10:0], pairing[10:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch for the seeds and register reads
  // ---------------------------------------------------------------------------

  // Words 0 and 1 are sampled at cycles 15 and 16 of the line, word i+1 at cycle 32i+10,
  // between the writer's words at cycle 32i+12.
  logic       prefetch_low;
  logic       prefetch_high;
  logic       prefetch_shift;
  logic       prefetch_now;
  logic [5:0] prefetch_address;

  assign prefetch_low   = line_valid && (line_beat == 11'd13);
  assign prefetch_high  = line_valid && (line_beat == 11'd14);
  assign prefetch_shift = line_valid && (line_beat[4:0] == 5'd8) && (line_beat[10:5] != 6'd0) && (line_beat[10:5] != 6'd63);
  assign prefetch_now   = prefetch_low || prefetch_high || prefetch_shift;

  always_comb begin
    if (prefetch_low) begin
      prefetch_address = 6'd0;
    end else if (prefetch_high) begin
      prefetch_address = 6'd1;
    end else begin
      prefetch_address = line_beat[10:5] + 6'd1;
    end
  end

  logic read_map;
  logic register_issue;
  logic register_pending;
  logic register_served;
  logic register_map;
  logic register_half;

  assign read_map       = !writer_map;
  assign register_issue = map_read_request && !register_served && !register_pending && !(prefetch_now && (prefetch_map == read_map));

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  logic [255:0] sram_read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_map
    logic       write_here;
    logic       prefetch_here;
    logic       register_here;
    logic [5:0] address;

    // A cut line's last word lands at no fixed cycle and may meet a prefetch. The
    // write wins, because the line that follows a cut has no reference and uses
    // no seed.
    assign write_here    = write_now && (writer_map == (m == 1));
    assign prefetch_here = prefetch_now && (prefetch_map == (m == 1)) && !write_here;
    assign register_here = register_issue && (read_map == (m == 1));

    always_comb begin
      if (write_here) begin
        address = record_window[6:1];
      end else if (prefetch_here) begin
        address = prefetch_address;
      end else begin
        address = map_read_record[6:1];
      end
    end

    jdc_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (write_here || prefetch_here || register_here),
      .write      (write_here),
      .address    (address),
      .write_data (record_window[0] ? {record, pairing} : {128'd0, record}),
      .read_data  (sram_read_data[m])
    );

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(write_here && prefetch_now && (prefetch_map == (m == 1))) || record_cut)
        else $error("shift map %0d written and prefetched in the same cycle", m);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic         capture_low;
  logic         capture_high;
  logic         capture_shift;
  logic         capture_map;
  logic [255:0] captured_word;
  logic [23:0]  captured_pair;
  logic [23:0]  prefetch_word [2];

  assign captured_word = sram_read_data[capture_map];
  assign captured_pair = {!captured_word[147], captured_word[138:128], !captured_word[19], captured_word[10:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_low   <= 1'b0;
      capture_high  <= 1'b0;
      capture_shift <= 1'b0;
    end else begin
      capture_low   <= prefetch_low;
      capture_high  <= prefetch_high;
      capture_shift <= prefetch_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_now) begin
      capture_map <= prefetch_map;
    end
    if (capture_low) begin
      prefetch_word[0] <= captured_pair;
    end else if (capture_high) begin
      prefetch_word[1] <= captured_pair;
    end else if (capture_shift) begin
      prefetch_word[0] <= prefetch_word[1];
      prefetch_word[1] <= captured_pair;
    end
  end

  assign previous_shift = {prefetch_word[1][22:12], prefetch_word[1][10:0], prefetch_word[0][22:12], prefetch_word[0][10:0]};
  assign previous_good  = {prefetch_word[1][23], prefetch_word[1][11], prefetch_word[0][23], prefetch_word[0][11]};

  // register read: one SRAM read, then the record is held for the register block
  logic read_data_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      register_pending <= 1'b0;
      register_served  <= 1'b0;
      map_read_done    <= 1'b0;
    end else begin
      register_pending <= register_issue;
      map_read_done    <= register_pending;
      if (register_pending) begin
        register_served <= 1'b1;
      end else if (!map_read_request) begin
        register_served <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_issue) begin
      register_map  <= read_map;
      register_half <= map_read_record[0];
    end
  end

  jdc_clock_gate u_read_data_gate (
    .clk         (clk),
`ifdef JDC_1250
    .enable      (register_pending || gate_reset),
`else
    .enable      (register_pending || reset),
`endif
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    map_read_data <= register_half ? sram_read_data[register_map][255:128] : sram_read_data[register_map][127:0];
  end

endmodule
