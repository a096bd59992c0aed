// Unpacks link words, keeps each camera's two history lines and forms the 3x3 window.
module top_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              advance,

  input  logic              word_valid,
  input  logic [127:0]      word_data,
  output logic              word_pop,

  input  logic              cur_valid,
  input  logic [2:0]        cur_camera,
  input  logic              cur_words,
  input  logic              cur_output,
  input  logic [1:0]        cur_above,
  input  logic [1:0]        cur_below,
  input  logic [3:0]        cur_frame,
  input  logic [1:0]        cur_line_low,
  input  logic              front_toggle,
  output logic              start,
  output logic              retire,
  output logic              pass_done,
  output logic              link_error,
  output logic              busy,

  output logic              tap_valid,
  output logic              tap_first,
  output logic              tap_last,
  output logic              tap_toggle,
  output logic [3:0][11:0]  tap_above,     // columns 2j-1 to 2j+2
  output logic [3:0][11:0]  tap_centre,
  output logic [3:0][11:0]  tap_below
);

  localparam logic [7:0] LastWord = 8'd191;

  // history access
  logic [7:0]         access_ce;
  logic               access_we;
  logic [7:0]         access_addr;
  logic               access_read;
  logic [2:0]         access_camera;
  logic               capture;
  logic [2:0]         capture_camera;
  logic [7:0]         history_ce;
  logic [255:0]       history_wdata;
  logic [7:0][255:0]  history_rdata;
  logic [239:0]       history_select;
  logic [239:0]       history;
  logic               history_full;
  logic               read_request;

  // word loading
  logic [7:0]         load_word;
  logic               word_ready;
  logic               slot_free;
  logic               load;
  logic               sideband_bad;
  logic               retire_written;

  // unpack
  logic               unpack_valid;
  logic [2:0]         unpack_index;
  logic [7:0]         unpack_word;
  logic               unpack_output;
  logic [1:0]         unpack_above;
  logic [1:0]         unpack_below;
  logic [119:0]       unpack_new;
  logic [119:0]       unpack_newer;
  logic [119:0]       unpack_older;
  logic [23:0]        slice_new;
  logic [23:0]        slice_newer;
  logic [23:0]        slice_older;
  logic [23:0]        slice_above;
  logic [23:0]        slice_below;

  // pair and window registers
  logic               pair_valid;
  logic               pair_first;
  logic               pair_last;
  logic               pair_toggle;
  logic [23:0]        pair_above;
  logic [23:0]        pair_centre;
  logic [23:0]        pair_below;
  logic               window_valid;
  logic               window_first;
  logic               window_last;
  logic               window_toggle;
  logic [23:0]        window_above;
  logic [23:0]        window_centre;
  logic [23:0]        window_below;
  logic [11:0]        left_above;
  logic [11:0]        left_centre;
  logic [11:0]        left_below;
  logic               window_shift;

  // WORD LOADING
  // A word is loaded when the unpacker takes its last pair of the previous word,
  // the history word has been read and, unless the pass is a flush, the link
  // word is at the FIFO head.
  assign word_ready = !cur_words || word_valid;
  assign slot_free = !unpack_valid || unpack_index == 3'd4;
  assign load = advance && cur_valid && history_full && word_ready && slot_free;
  assign word_pop = load && cur_words;
  assign start = load && load_word == 8'd0;
  assign retire = load && load_word == LastWord;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_word <= 8'd0;
    end else if (retire) begin
      load_word <= 8'd0;
    end else if (load) begin
      load_word <= load_word + 8'd1;
    end
  end

  // sideband check
  assign sideband_bad = word_data[120] != (load_word == 8'd0)
                     || word_data[121] != (load_word == LastWord)
                     || word_data[125:122] != cur_frame
                     || word_data[127:126] != cur_line_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_error <= 1'b0;
      retire_written <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      link_error <= word_pop && sideband_bad;
      retire_written <= retire;
      pass_done <= retire_written;
    end
  end

  // HISTORY ACCESS
  // One access a cycle: the write of the loaded word in the cycle after its load,
  // then the read of the next word. Only one read is outstanding, and the next
  // pass's first word is read while the last word of this pass is unpacked.
  assign read_request = advance && cur_valid && !history_full && !access_read && !capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ce <= 8'd0;
      access_read <= 1'b0;
      capture <= 1'b0;
    end else begin
      access_ce <= (word_pop || read_request) ? 8'd1 << cur_camera : 8'd0;
      access_read <= read_request;
      capture <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop || read_request) begin
      access_we <= word_pop;
      access_addr <= load_word;
      access_camera <= cur_camera;
    end
    capture_camera <= access_camera;
  end

  // Scan shift must not write the memories.
  assign history_ce = access_ce & {8{!test_mode}};
  assign history_wdata = {16'd0, unpack_newer, unpack_new};

  sram_history u_history0 (
    .clk   (clk),
    .ce    (history_ce[0]),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (history_wdata),
    .rdata (history_rdata[0])
  );

  sram_history u_history1 (
    .clk   (clk),
    .ce    (history_ce[1]),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (history_wdata),
    .rdata (history_rdata[1])
  );

  sram_history u_history2 (
    .clk   (clk),
    .ce    (history_ce[2]),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (history_wdata),
    .rdata (history_rdata[2])
  );

  sram_history u_history3 (
    .clk   (clk),
    .ce    (history_ce[3]),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (history_wdata),
    .rdata (history_rdata[3])
  );

  sram_history u_history4 (
    .clk   (clk),
    .ce    (history_ce[4]),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (history_wdata),
    .rdata (history_rdata[4])
  );

  sram_history u_history5 (
    .clk   (clk),
    .ce    (history_ce[5]),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (history_wdata),
    .rdata (history_rdata[5])
  );

  sram_history u_history6 (
    .clk   (clk),
    .ce    (history_ce[6]),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (history_wdata),
    .rdata (history_rdata[6])
  );

  sram_history u_history7 (
    .clk   (clk),
    .ce    (history_ce[7]),
    .we    (access_we),
    .addr  (access_addr),
    .wdata (history_wdata),
    .rdata (history_rdata[7])
  );

  // HISTORY SELECT
  // Read data is valid only in the cycle after the read, so it is captured then,
  // stall or not. The camera mux is the only logic between a memory and a register.
  assign history_select = history_rdata[capture_camera][239:0];

  always_ff @(posedge clk) begin
    if (capture) begin
      history <= history_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_full <= 1'b0;
    end else if (capture) begin
      history_full <= 1'b1;
    end else if (load) begin
      history_full <= 1'b0;
    end
  end

  // UNPACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
      unpack_index <= 3'd0;
    end else if (load) begin
      unpack_valid <= 1'b1;
      unpack_index <= 3'd0;
    end else if (advance && unpack_valid) begin
      unpack_valid <= unpack_index != 3'd4;
      unpack_index <= unpack_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      unpack_word <= load_word;
      unpack_output <= cur_output;
      unpack_above <= cur_above;
      unpack_below <= cur_below;
      unpack_newer <= history[119:0];
      unpack_older <= history[239:120];
    end
    if (word_pop) begin
      unpack_new <= word_data[119:0];
    end
  end

  always_comb begin
    case (unpack_index)
      3'd0: begin
        slice_new = unpack_new[23:0];
        slice_newer = unpack_newer[23:0];
        slice_older = unpack_older[23:0];
      end
      3'd1: begin
        slice_new = unpack_new[47:24];
        slice_newer = unpack_newer[47:24];
        slice_older = unpack_older[47:24];
      end
      3'd2: begin
        slice_new = unpack_new[71:48];
        slice_newer = unpack_newer[71:48];
        slice_older = unpack_older[71:48];
      end
      3'd3: begin
        slice_new = unpack_new[95:72];
        slice_newer = unpack_newer[95:72];
        slice_older = unpack_older[95:72];
      end
      default: begin
        slice_new = unpack_new[119:96];
        slice_newer = unpack_newer[119:96];
        slice_older = unpack_older[119:96];
      end
    endcase
  end

  // row sources
  always_comb begin
    case (unpack_below)
      2'd0: slice_below = slice_new;
      2'd1: slice_below = slice_older;
      default: slice_below = slice_newer;
    endcase
    case (unpack_above)
      2'd0: slice_above = slice_older;
      2'd1: slice_above = slice_below;
      default: slice_above = slice_newer;
    endcase
  end

  // PAIR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_toggle <= 1'b0;
    end else if (advance) begin
      pair_valid <= unpack_valid && unpack_output;
      pair_first <= unpack_word == 8'd0 && unpack_index == 3'd0;
      pair_last <= unpack_word == LastWord && unpack_index == 3'd4;
      pair_toggle <= front_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && unpack_valid) begin
      pair_above <= slice_above;
      pair_centre <= slice_newer;
      pair_below <= slice_below;
    end
  end

  // WINDOW
  // The centre pair waits for the pair on its right, except at the end of a row,
  // where the column beyond the edge is mirrored and the next row may already follow.
  assign tap_valid = window_valid && (pair_valid || window_last);
  assign window_shift = advance && (tap_valid || !window_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      window_toggle <= 1'b0;
    end else if (window_shift) begin
      window_valid <= pair_valid;
      window_first <= pair_first;
      window_last <= pair_last;
      window_toggle <= pair_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (window_shift) begin
      window_above <= pair_above;
      window_centre <= pair_centre;
      window_below <= pair_below;
      left_above <= window_above[23:12];
      left_centre <= window_centre[23:12];
      left_below <= window_below[23:12];
    end
  end

  // taps, mirrored about the edge pixel
  assign tap_first = window_first;
  assign tap_last = window_last;
  assign tap_toggle = window_toggle;

  assign tap_above[0] = window_first ? window_above[23:12] : left_above;
  assign tap_above[1] = window_above[11:0];
  assign tap_above[2] = window_above[23:12];
  assign tap_above[3] = window_last ? window_above[11:0] : pair_above[11:0];

  assign tap_centre[0] = window_first ? window_centre[23:12] : left_centre;
  assign tap_centre[1] = window_centre[11:0];
  assign tap_centre[2] = window_centre[23:12];
  assign tap_centre[3] = window_last ? window_centre[11:0] : pair_centre[11:0];

  assign tap_below[0] = window_first ? window_below[23:12] : left_below;
  assign tap_below[1] = window_below[11:0];
  assign tap_below[2] = window_below[23:12];
  assign tap_below[3] = window_last ? window_below[11:0] : pair_below[11:0];

  assign busy = cur_valid || unpack_valid || pair_valid || window_valid || retire_written;

endmodule
