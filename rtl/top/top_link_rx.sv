// Link receiver: pipelined AND-OR chain of the eight port links into the receive FIFO.
module top_link_rx (
  input  logic              clk,
  input  logic              rst_n,
  // port links
  input  logic [7:0]        lnk_valid,
  input  logic [7:0][127:0] lnk_data,
  output logic [7:0]        lnk_ready,
  // FIFO head, show-ahead
  output logic              word_valid,
  output logic [127:0]      word_data,
  input  logic              word_pop,
  // line accounting
  output logic              line_in        // the word that ends a line entered the FIFO
);

  localparam int DEPTH = 16;
  localparam logic [7:0] LAST_WORD = 8'd191;

  // A word of the farthest port enters the FIFO count 9 cycles after the count
  // that let it go: ready register 1, near and far broadcast 2, port input and
  // output registers 2, chain 3, FIFO write 1. Each of those cycles can start
  // a word, so ready is given only while the FIFO holds DEPTH - 9 words or fewer.
  localparam int ROUND_TRIP = 9;
  localparam logic [4:0] READY_FILL = 5'(DEPTH - ROUND_TRIP);

  // CHAIN, FAR PAIRS
  // Ports 0/1 and 6/7 join first, ports 2/3 and 4/5 one register later,
  // and the two sides meet at the FIFO between ports 3 and 4.
  logic         left_far_valid;
  logic [127:0] left_far_data;
  logic         right_far_valid;
  logic [127:0] right_far_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_far_valid  <= 1'b0;
      right_far_valid <= 1'b0;
    end else begin
      left_far_valid  <= lnk_valid[0] | lnk_valid[1];
      right_far_valid <= lnk_valid[6] | lnk_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    left_far_data  <= (lnk_data[0] & {128{lnk_valid[0]}}) |
                      (lnk_data[1] & {128{lnk_valid[1]}});
    right_far_data <= (lnk_data[6] & {128{lnk_valid[6]}}) |
                      (lnk_data[7] & {128{lnk_valid[7]}});
  end

  // CHAIN, NEAR PAIRS
  logic         left_near_valid;
  logic [127:0] left_near_data;
  logic         right_near_valid;
  logic [127:0] right_near_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_near_valid  <= 1'b0;
      right_near_valid <= 1'b0;
    end else begin
      left_near_valid  <= left_far_valid | lnk_valid[2] | lnk_valid[3];
      right_near_valid <= right_far_valid | lnk_valid[4] | lnk_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    left_near_data  <= left_far_data |
                       (lnk_data[2] & {128{lnk_valid[2]}}) |
                       (lnk_data[3] & {128{lnk_valid[3]}});
    right_near_data <= right_far_data |
                       (lnk_data[4] & {128{lnk_valid[4]}}) |
                       (lnk_data[5] & {128{lnk_valid[5]}});
  end

  // CHAIN, CORNER
  logic         push;
  logic [127:0] push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= left_near_valid | right_near_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= left_near_data | right_near_data;
  end

  // RECEIVE FIFO
  logic [127:0] store [DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [4:0]   fill;
  logic [4:0]   fill_next;
  logic         pop;

  assign pop       = word_pop & word_valid;
  assign fill_next = fill + {4'd0, push} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      word_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill       <= fill_next;
      word_valid <= fill_next != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= push_data;
    end
  end

  assign word_data = store[read_pointer];

  // LINE WORD COUNT
  logic [7:0] word_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      line_in    <= 1'b0;
    end else begin
      line_in <= push && word_count == LAST_WORD;
      if (push) begin
        word_count <= word_count == LAST_WORD ? 8'd0 : word_count + 8'd1;
      end
    end
  end

  // READY BROADCAST
  logic ready_corner;
  logic ready_near;
  logic ready_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_corner <= 1'b0;
      ready_near   <= 1'b0;
      ready_far    <= 1'b0;
    end else begin
      ready_corner <= fill <= READY_FILL;
      ready_near   <= ready_corner;
      ready_far    <= ready_near;
    end
  end

  assign lnk_ready = {ready_far, ready_far, ready_near, ready_near,
                      ready_near, ready_near, ready_far, ready_far};

endmodule
