// ----------------------------------------------------------------------------
// fakeram_256x128.v : overwrite simulation model of the 256x128 SRAM
// ----------------------------------------------------------------------------

// The kit's model merges a write into the old word (old | new), so a cleared
// word never falls back to zero. This model replaces the word, returns the old
// word on a write and leaves rd_out unknown after a cycle with ce_in low.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 128'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
