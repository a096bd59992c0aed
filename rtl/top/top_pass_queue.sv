// Pass descriptors in work and ahead, and the settings of the passes still in the pipe.
module top_pass_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  input  logic        pass_valid,
  output logic        pass_ready,
  input  logic [2:0]  pass_camera,
  input  logic        pass_words,
  input  logic        pass_output,
  input  logic [1:0]  pass_above,
  input  logic [1:0]  pass_below,
  input  logic        pass_sof,
  input  logic        pass_row_odd,
  input  logic [1:0]  pass_bayer,
  input  logic [15:0] pass_gain_r,
  input  logic [15:0] pass_gain_g,
  input  logic [15:0] pass_gain_b,
  input  logic [3:0]  pass_frame,
  input  logic [1:0]  pass_line_low,

  input  logic        start,            // first word of the current pass loaded
  input  logic        retire,           // last word of the current pass loaded

  output logic        cur_valid,
  output logic [2:0]  cur_camera,
  output logic        cur_words,
  output logic        cur_output,
  output logic [1:0]  cur_above,
  output logic [1:0]  cur_below,
  output logic [3:0]  cur_frame,
  output logic [1:0]  cur_line_low,
  output logic        front_toggle,     // bank of the pass being unpacked

  input  logic        row_toggle,
  output logic        row_green_first,
  output logic        row_red,
  input  logic        gain_toggle,      // bank of the beat that enters the white balance next
  output logic [15:0] gain_r,
  output logic [15:0] gain_g,
  output logic [15:0] gain_b,
  input  logic        user_toggle,
  output logic [2:0]  user_camera,
  output logic        user_sof
);

  localparam int PassBits = 66;
  localparam int BankBits = 54;

  logic                incoming_green_first;
  logic                incoming_red;
  logic [PassBits-1:0] incoming;
  logic [PassBits-1:0] cur_pass;
  logic [PassBits-1:0] next_pass;
  logic                next_valid;
  logic                accept;
  logic                cur_from_input;
  logic                cur_from_next;
  logic                next_from_input;

  logic                cur_sof;
  logic                cur_green_first;
  logic                cur_red;
  logic [15:0]         cur_gain_r;
  logic [15:0]         cur_gain_g;
  logic [15:0]         cur_gain_b;
  logic [BankBits-1:0] bank0;
  logic [BankBits-1:0] bank1;

  // ROW TYPE
  // Colour order of the output row: whether its even pixels are green, and whether
  // the other colour of the row is red. Odd rows invert both.
  assign incoming_green_first = pass_bayer[0] ^ pass_bayer[1] ^ pass_row_odd;
  assign incoming_red = !pass_bayer[1] ^ pass_row_odd;

  assign incoming = {pass_camera, pass_words, pass_output, pass_above, pass_below,
                     pass_frame, pass_line_low, pass_sof, incoming_green_first,
                     incoming_red, pass_gain_r, pass_gain_g, pass_gain_b};

  assign {cur_camera, cur_words, cur_output, cur_above, cur_below,
          cur_frame, cur_line_low, cur_sof, cur_green_first,
          cur_red, cur_gain_r, cur_gain_g, cur_gain_b} = cur_pass;

  // DESCRIPTOR QUEUE
  assign pass_ready = !next_valid;
  assign accept = pass_valid && !next_valid;
  assign cur_from_next = retire && next_valid;
  assign cur_from_input = accept && (!cur_valid || retire);
  assign next_from_input = accept && cur_valid && !retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      cur_valid <= cur_from_next || cur_from_input || (cur_valid && !retire);
      next_valid <= next_from_input || (next_valid && !retire);
    end
  end

  always_ff @(posedge clk) begin
    if (cur_from_next) begin
      cur_pass <= next_pass;
    end else if (cur_from_input) begin
      cur_pass <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (next_from_input) begin
      next_pass <= incoming;
    end
  end

  // SETTINGS BANKS
  // A pass's settings move to a bank when its first word is loaded. The bank it
  // replaces belongs to the pass before the previous one, which left the pipe at
  // least 960 cycles earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_toggle <= 1'b0;
    end else if (start) begin
      front_toggle <= !front_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (start && front_toggle) begin
      bank0 <= {cur_green_first, cur_red, cur_gain_r, cur_gain_g, cur_gain_b, cur_camera, cur_sof};
    end
    if (start && !front_toggle) begin
      bank1 <= {cur_green_first, cur_red, cur_gain_r, cur_gain_g, cur_gain_b, cur_camera, cur_sof};
    end
  end

  // LOOKUPS
  assign row_green_first = row_toggle ? bank1[53] : bank0[53];
  assign row_red = row_toggle ? bank1[52] : bank0[52];
  assign user_camera = user_toggle ? bank1[3:1] : bank0[3:1];
  assign user_sof = user_toggle ? bank1[0] : bank0[0];

  // The gains are looked up one stage ahead and move with the beats, so the
  // bank select stays out of the multipliers' paths.
  always_ff @(posedge clk) begin
    if (advance) begin
      gain_r <= gain_toggle ? bank1[51:36] : bank0[51:36];
      gain_g <= gain_toggle ? bank1[35:20] : bank0[35:20];
      gain_b <= gain_toggle ? bank1[19:4] : bank0[19:4];
    end
  end

endmodule
