// Double-buffered luminance histogram on the receiver clock, read from clk_core.
module port_hist #(
  parameter int HIST_BINS = 64
) (
  // receiver side
  input  logic        rx_clk,
  input  logic        rx_rst_n,         // receiver reset: clears the counting bank
  input  logic        rx_keep_rst_n,    // core reset on rx_clk: clears everything
  input  logic        test_mode,
  input  logic        in_count,
  input  logic [47:0] in_data,
  input  logic        in_eof,
  input  logic [3:0]  in_frame,
  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_start,
  input  logic [6:0]  read_index,
  output logic        read_done,
  output logic [21:0] read_data,
  output logic        readable,
  output logic [3:0]  readable_frame,
  output logic        became_readable
);

  localparam logic [21:0] FULL_COUNT = '1;

  // BIN INDEX
  logic       hit_valid;
  logic       hit_eof;
  logic [3:0] hit_frame;
  logic [6:0] hit_bin [4];

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      hit_valid <= 1'b0;
      hit_eof   <= 1'b0;
    end else begin
      hit_valid <= in_count;
      hit_eof   <= in_eof;
    end
  end

  always_ff @(posedge rx_clk) begin
    hit_frame <= in_frame;
    for (int k = 0; k < 4; k++) begin
      logic [19:0] product;
      product    = 20'(in_data[12*k +: 12]) * 20'(HIST_BINS);
      hit_bin[k] <= product[18:12];
    end
  end

  // BANK SWAP
  // The swap count is Gray coded and crosses to clk_core. Its parity names the
  // readable bank. Only a core reset clears it, so a receiver reset leaves the
  // readable bank as it was.
  logic [1:0] swap_count;
  logic [3:0] swap_frame;
  logic       read_bank;
  logic       count_bank;

  assign read_bank  = swap_count[1] ^ swap_count[0];
  assign count_bank = ~read_bank;

  always_ff @(posedge rx_clk) begin
    if (!rx_keep_rst_n) begin
      swap_count <= '0;
      swap_frame <= '0;
    end else if (hit_eof) begin
      swap_count <= {swap_count[0], ~swap_count[1]};
      swap_frame <= hit_frame;
    end
  end

  // BINS
  // Each bin of each bank has its own clock gate, so a bin only clocks when it
  // is hit or cleared, and the readable bank holds still for the core side.
  logic [HIST_BINS-1:0][21:0] bank_zero;
  logic [HIST_BINS-1:0][21:0] bank_one;
  logic                       clear_zero;
  logic                       clear_one;

  assign clear_zero = ~rx_keep_rst_n | (~rx_rst_n & ~count_bank) | (hit_eof & ~read_bank);
  assign clear_one  = ~rx_keep_rst_n | (~rx_rst_n & count_bank) | (hit_eof & read_bank);

  for (genvar i = 0; i < HIST_BINS; i++) begin : g_bin
    logic [2:0]  hits;
    logic [21:0] count_zero;
    logic [21:0] count_one;
    logic [21:0] current;
    logic [22:0] total;
    logic [21:0] next;
    logic        gclk_zero;
    logic        gclk_one;

    always_comb begin
      hits = '0;
      for (int k = 0; k < 4; k++) begin
        hits = hits + 3'(hit_valid && (hit_bin[k] == 7'(i)));
      end
    end

    assign current = count_bank ? count_one : count_zero;
    assign total   = {1'b0, current} + {20'd0, hits};
    assign next    = total[22] ? FULL_COUNT : total[21:0];

    clock_gate u_gate_zero (
      .clk       (rx_clk),
      .enable    (clear_zero | (~count_bank & (hits != 3'd0))),
      .test_mode (test_mode),
      .gclk      (gclk_zero)
    );

    clock_gate u_gate_one (
      .clk       (rx_clk),
      .enable    (clear_one | (count_bank & (hits != 3'd0))),
      .test_mode (test_mode),
      .gclk      (gclk_one)
    );

    always_ff @(posedge gclk_zero) begin
      if (clear_zero) begin
        count_zero <= '0;
      end else begin
        count_zero <= next;
      end
    end

    always_ff @(posedge gclk_one) begin
      if (clear_one) begin
        count_one <= '0;
      end else begin
        count_one <= next;
      end
    end

    assign bank_zero[i] = count_zero;
    assign bank_one[i]  = count_one;
  end

  // CORE SIDE
  logic [1:0] swap_synced;
  logic [1:0] swap_seen;

  for (genvar j = 0; j < 2; j++) begin : g_swap_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (swap_count[j]),
      .q     (swap_synced[j])
    );
  end

  // The frame number is taken once the swap count has crossed, two cycles
  // after it changed, and holds until the next swap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_seen       <= '0;
      readable        <= 1'b0;
      readable_frame  <= '0;
      became_readable <= 1'b0;
    end else begin
      swap_seen       <= swap_synced;
      became_readable <= swap_synced != swap_seen;
      if (swap_synced != swap_seen) begin
        readable       <= 1'b1;
        readable_frame <= swap_frame;
      end
    end
  end

  // BIN READ
  // The bin is captured straight from the readable bank. A swap that lands
  // during the capture clears that bank, so the capture is repeated unless the
  // swap count, watched for three more cycles, is still the one used.
  logic [6:0]  index;
  logic [1:0]  used;
  logic        capture;
  logic        waiting;
  logic [1:0]  wait_count;
  logic [21:0] selected;

  always_comb begin
    selected = '0;
    if (index < 7'(HIST_BINS)) begin
      selected = (swap_synced[1] ^ swap_synced[0]) ? bank_one[index] : bank_zero[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index      <= '0;
      used       <= '0;
      capture    <= 1'b0;
      waiting    <= 1'b0;
      wait_count <= '0;
      read_done  <= 1'b0;
    end else begin
      read_done <= 1'b0;
      if (read_start) begin
        index   <= read_index;
        capture <= 1'b1;
      end else if (capture) begin
        used       <= swap_synced;
        capture    <= 1'b0;
        waiting    <= 1'b1;
        wait_count <= '0;
      end else if (waiting) begin
        wait_count <= wait_count + 2'd1;
        if (wait_count == 2'd3) begin
          waiting <= 1'b0;
          if (swap_synced == used) begin
            read_done <= 1'b1;
          end else begin
            capture <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= selected;
    end
  end

endmodule
