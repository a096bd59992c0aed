// Line writer: packs ten pixels a word and writes the line buffer ring, dropping lines that do not fit.
module port_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         line_rst_n,        // also low while the receiver is in reset
  input  logic         test_mode,
  input  logic         entry_valid,
  input  logic [55:0]  entry_data,
  input  logic [23:0]  time_base,
  input  logic [8:0]   read_address,      // sender's next read, counted over two laps
  input  logic         read_now,
  output logic         write_now,
  output logic [8:0]   complete_end,      // end of the newest complete line
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  output logic         line_done,
  output logic [10:0]  done_line,
  output logic [3:0]   done_frame,
  output logic [23:0]  done_stamp,
  output logic         frame_done,
  output logic [3:0]   ended_frame,
  output logic         drop_full,
  output logic         drop_bad
);

  localparam logic [1:0] ENTRY_PIXELS = 2'd0;
  localparam logic [1:0] ENTRY_FIRST  = 2'd1;
  localparam logic [1:0] ENTRY_END    = 2'd2;

  // ENTRY FIELDS
  logic [1:0]  entry_type;
  logic [5:0]  entry_tag;               // frame number, line number bits 1:0
  logic        entry_pixels;
  logic        entry_first;
  logic        entry_end;

  assign entry_type   = entry_data[55:54];
  assign entry_tag    = entry_data[53:48];
  assign entry_first  = entry_valid & (entry_type == ENTRY_FIRST);
  assign entry_pixels = entry_valid & ((entry_type == ENTRY_PIXELS) | (entry_type == ENTRY_FIRST));
  assign entry_end    = entry_valid & (entry_type == ENTRY_END);

  // PACKING
  // Five entries of four pixels make two words: entries 0, 1 and half of 2 fill
  // the first, the rest of 2 and entries 3 and 4 the second.
  logic [2:0]   phase;
  logic [2:0]   phase_now;
  logic [7:0]   word_index;
  logic [95:0]  held;
  logic         emit;
  logic [119:0] emit_pixels;

  assign phase_now = entry_first ? 3'd0 : phase;
  assign emit      = entry_pixels & ((phase_now == 3'd2) | (phase_now == 3'd4));

  always_comb begin
    if (phase_now == 3'd2) begin
      emit_pixels = {entry_data[23:0], held[95:0]};
    end else begin
      emit_pixels = {entry_data[47:0], held[71:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      phase      <= '0;
      word_index <= '0;
    end else if (entry_pixels) begin
      phase <= (phase_now == 3'd4) ? 3'd0 : phase_now + 3'd1;
      if (entry_first) begin
        word_index <= '0;
      end else if (emit) begin
        word_index <= word_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pixels) begin
      case (phase_now)
        3'd0:    held[47:0]  <= entry_data[47:0];
        3'd1:    held[95:48] <= entry_data[47:0];
        3'd2:    held[23:0]  <= entry_data[47:24];
        3'd3:    held[71:24] <= entry_data[47:0];
        default: ;
      endcase
    end
  end

  // WRITE STAGE INPUT
  logic         op_start;
  logic         op_word;
  logic         op_end;
  logic [127:0] op_data;
  logic         op_last;
  logic         op_line_end;
  logic         op_bad;
  logic         op_frame_end;
  logic [10:0]  op_line;
  logic [3:0]   op_frame;

  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      op_start <= 1'b0;
      op_word  <= 1'b0;
      op_end   <= 1'b0;
    end else begin
      op_start <= entry_first;
      op_word  <= emit;
      op_end   <= entry_end;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      op_data <= {entry_tag[1:0], entry_tag[5:2], word_index == 8'd191, word_index == 8'd0, emit_pixels};
      op_last <= word_index == 8'd191;
    end
    if (entry_end) begin
      op_line_end  <= entry_data[0];
      op_bad       <= entry_data[1];
      op_frame_end <= entry_data[2];
      op_line      <= entry_data[14:4];
      op_frame     <= entry_tag[5:2];
    end
  end

  // RING
  // Write and line-start pointers count two laps of the ring, so a write pointer
  // a whole ring ahead of the sender's read pointer means that the word still
  // holds an unsent word. Outside a line the write pointer equals the line start.
  logic [8:0]  write_address;
  logic [8:0]  line_start;
  logic        in_line;
  logic        dropping;
  logic        got_last;
  logic [23:0] last_stamp;
  logic        room;

  assign room          = ~((write_address[7:0] == read_address[7:0]) & (write_address[8] != read_address[8]));
  assign write_now     = op_word & in_line & ~dropping & room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      line_start    <= '0;
      complete_end  <= '0;
      in_line       <= 1'b0;
      dropping      <= 1'b0;
      got_last      <= 1'b0;
      last_stamp    <= '0;
      line_done     <= 1'b0;
      frame_done    <= 1'b0;
      drop_full     <= 1'b0;
      drop_bad      <= 1'b0;
      done_line     <= '0;
      done_frame    <= '0;
      done_stamp    <= '0;
      ended_frame   <= '0;
    end else begin
      line_done  <= 1'b0;
      frame_done <= 1'b0;
      drop_full  <= 1'b0;
      drop_bad   <= 1'b0;

      if (!line_rst_n) begin
        // partial line of a receiver reset
        if (in_line) begin
          drop_bad      <= ~dropping;
          write_address <= line_start;
        end
        in_line  <= 1'b0;
        dropping <= 1'b0;
      end else if (op_start) begin
        // a line that never ended is dropped as bad
        drop_bad      <= in_line & ~dropping;
        write_address <= line_start;
        in_line       <= 1'b1;
        dropping      <= 1'b0;
        got_last      <= 1'b0;
      end else if (op_word & in_line & ~dropping) begin
        if (room) begin
          write_address <= write_address + 9'd1;
          if (op_last) begin
            got_last   <= 1'b1;
            last_stamp <= time_base;
          end
        end else begin
          drop_full     <= 1'b1;
          dropping      <= 1'b1;
          write_address <= line_start;
        end
      end else if (op_end) begin
        if (op_line_end & in_line) begin
          in_line  <= 1'b0;
          dropping <= 1'b0;
          if (!dropping) begin
            if (op_bad | ~got_last) begin
              drop_bad      <= 1'b1;
              write_address <= line_start;
            end else begin
              line_done    <= 1'b1;
              done_line    <= op_line;
              done_frame   <= op_frame;
              done_stamp   <= last_stamp;
              complete_end <= write_address;
              line_start   <= write_address;
            end
          end
        end
        if (op_frame_end) begin
          frame_done  <= 1'b1;
          ended_frame <= op_frame;
        end
      end
    end
  end

  // LINE BUFFER PORT
  // A write always wins. The sender only reads in a cycle without one.
  logic wdata_clock;

  clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (write_now),
    .test_mode (test_mode),
    .gclk      (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    ram_wdata <= op_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce   <= 1'b0;
      ram_we   <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_ce   <= write_now | read_now;
      ram_we   <= write_now;
      ram_addr <= write_now ? write_address[7:0] : read_address[7:0];
    end
  end

endmodule
