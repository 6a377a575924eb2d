module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // whole words are written; read data is unknown after a write or a disabled edge,
  // and an unknown address or write enable corrupts the array
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= 'x;
    end else if (^{we_in, addr_in} === 1'bx) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
