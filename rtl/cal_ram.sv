// Calibration memory of a partition, with the register that joins two 32-bit halves into one write.
module cal_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic        load_low,
  input  logic        load_high,
  input  logic [31:0] half_word,
  output logic [63:0] read_data
);

  // MACRO INPUTS
  // The low half of write_word is the holding register of CAL_LO.
  logic        enable;
  logic        write_enable;
  logic [7:0]  address_q;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      enable <= access;
      write_enable <= access && write;
    end
  end

  always_ff @(posedge clk) begin
    if (access)
      address_q <= address;
  end

  always_ff @(posedge clk) begin
    if (load_low)
      write_word[31:0] <= half_word;
    if (load_high)
      write_word[63:32] <= half_word;
  end

  // READ DATA
  logic        read_returned;
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    if (reset)
      read_returned <= 1'b0;
    else
      read_returned <= enable && !write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_returned)
      read_data <= macro_data;
  end

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_enable),
    .wd_in   (write_word),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
