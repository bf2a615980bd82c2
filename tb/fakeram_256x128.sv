module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // power-up contents are undefined, so start from noise
  initial begin
    for (int address = 0; address < 256; address++)
      memory[address] = {$urandom, $urandom, $urandom, $urandom};
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // a write replaces the word; the kit model ORs it into the old one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
