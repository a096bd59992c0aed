// Asynchronous FIFO from rx_clk to clk_core with Gray-coded pointers.
module port_fifo #(
  parameter int WIDTH = 56,
  parameter int ADDR  = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             test_mode,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,      // registered head, taken every cycle
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR;

  // WRITE SIDE
  logic [ADDR:0]  wr_binary;
  logic [ADDR:0]  wr_gray;
  logic [ADDR:0]  wr_binary_next;
  logic [ADDR:0]  rd_gray_wr;
  logic           push;

  assign wr_full        = wr_gray == {~rd_gray_wr[ADDR:ADDR-1], rd_gray_wr[ADDR-2:0]};
  assign push           = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + (ADDR+1)'(1);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // STORAGE
  // Every word has its own clock gate, so a word clocks only when it is written
  // and holds still while the read side selects it.
  logic [DEPTH-1:0][WIDTH-1:0] words;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             gclk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (push & (wr_binary[ADDR-1:0] == ADDR'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= wr_data;
    end

    assign words[i] = word;
  end

  // READ SIDE
  logic [ADDR:0] rd_binary;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_binary_next;
  logic [ADDR:0] wr_gray_rd;
  logic          pop;

  assign pop            = rd_gray != wr_gray_rd;
  assign rd_binary_next = rd_binary + (ADDR+1)'(1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_valid  <= 1'b0;
    end else begin
      rd_valid <= pop;
      if (pop) begin
        rd_binary <= rd_binary_next;
        rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      rd_data <= words[rd_binary[ADDR-1:0]];
    end
  end

  // POINTER SYNCHRONIZERS
  for (genvar j = 0; j <= ADDR; j++) begin : g_sync
    sync_bit #(.STAGES(2)) u_sync_write (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[j]),
      .q     (wr_gray_rd[j])
    );

    sync_bit #(.STAGES(2)) u_sync_read (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[j]),
      .q     (rd_gray_wr[j])
    );
  end

endmodule
