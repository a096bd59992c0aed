// Link sender: reads complete lines ahead into four word registers and sends a granted line's 192 words.
module port_sender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         lnk_ready,
  input  logic         start,            // grant of a line request, from the grant pin register
  input  logic [8:0]   complete_end,
  input  logic         write_now,
  output logic         read_now,
  output logic [8:0]   read_address,
  input  logic [127:0] ram_rdata,
  output logic [127:0] lnk_data,
  output logic         lnk_valid,
  output logic         busy
);

  localparam logic [7:0] LINE_WORDS = 8'd192;

  // PIN REGISTER
  logic ready_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_pin <= 1'b0;
    end else begin
      ready_pin <= lnk_ready;
    end
  end

  // READ AHEAD
  // A read's word reaches the registers three cycles after the read. Four
  // registers, counted with the reads in flight, keep one word a cycle going.
  logic [1:0] in_flight;
  logic [2:0] stored;
  logic [1:0] head;
  logic [1:0] tail;
  logic       want;
  logic       push;
  logic       send;

  assign want       = (read_address != complete_end) & ((stored + 3'(in_flight[0]) + 3'(in_flight[1])) < 3'd4);
  assign read_now = want & ~write_now;
  assign push       = in_flight[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
      in_flight    <= '0;
      stored       <= '0;
      head         <= '0;
      tail         <= '0;
    end else begin
      in_flight <= {in_flight[0], read_now};
      if (read_now) begin
        read_address <= read_address + 9'd1;
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (send) begin
        head <= head + 2'd1;
      end
      stored <= stored + 3'(push) - 3'(send);
    end
  end

  logic [3:0][127:0] words;

  for (genvar i = 0; i < 4; i++) begin : g_word
    logic         gclk;
    logic [127:0] word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (tail == 2'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= ram_rdata;
    end

    assign words[i] = word;
  end

  // SEND
  logic [7:0] remaining;
  logic [7:0] remaining_now;

  assign remaining_now = start ? LINE_WORDS : remaining;
  assign send          = (busy | start) & (stored != 3'd0) & ready_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      remaining <= '0;
      lnk_valid <= 1'b0;
    end else begin
      lnk_valid <= send;
      if (send) begin
        remaining <= remaining_now - 8'd1;
        busy      <= remaining_now != 8'd1;
      end else begin
        remaining <= remaining_now;
        busy      <= busy | start;
      end
    end
  end

  // An idle port drives zero into the link's OR chain. send stays low while a
  // reset is held, so the data register clears without a reset of its own.
  always_ff @(posedge clk) begin
    lnk_data <= send ? words[head] : 128'd0;
  end

endmodule
