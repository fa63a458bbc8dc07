// Sample buffer of one channel: staging register, write word and the register file macro.
module sample_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] sample,
  input  logic [7:0]  sample_index,
  input  logic        read_enable,
  input  logic [5:0]  read_word,
  output logic [47:0] read_data,
  output logic [47:0] newest_word
);

  // STAGING
  logic [2:0][11:0] staging;
  logic [1:0]       slot;
  logic             word_complete;

  assign slot = sample_index[1:0];
  assign word_complete = slot == 2'd3;

  always_ff @(posedge clk) begin
    for (int position = 0; position < 3; position++) begin
      if (slot == 2'(position))
        staging[position] <= sample;
    end
  end

  // WRITE PORT
  // The write word stays in newest_word for four cycles, so the read side
  // takes the newest word from here instead of the macro.
  logic       write_enable;
  logic [5:0] write_address;

  always_ff @(posedge clk) begin
    if (reset)
      write_enable <= 1'b0;
    else
      write_enable <= word_complete;
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      newest_word <= {sample, staging[2], staging[1], staging[0]};
      write_address <= sample_index[7:2];
    end
  end

  // READ PORT
  logic        read_enable_q;
  logic [5:0]  read_address;
  logic        read_returned;
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable_q <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      read_returned <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_address <= read_word;
  end

  always_ff @(posedge clk) begin
    if (read_returned)
      read_data <= macro_data[47:0];
  end

  // MACRO
  fakeregfile_64x64 u_macro (
    .rdata_out (macro_data),
    .wdata_in  ({16'd0, newest_word}),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable_q),
    .wclk      (clk),
    .rclk      (clk)
  );

  // COLLISION CHECK
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(write_enable && read_enable_q && write_address == read_address));
  end

endmodule
