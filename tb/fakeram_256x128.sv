module fakeram_256x128 (
  output reg [127:0]   rd_out,
  input      [7:0]     addr_in,
  input                we_in,
  input      [127:0]   wd_in,
  input                clk,
  input                ce_in
);

  reg [127:0] mem [0:255];
  int         index;

  initial
    index = sram_fault_pkg::enroll($sformatf("%m"));

  // Writes replace the word, where the kit's model ORs them into it. An
  // unknown write enable or address spoils the whole array, as in the kit.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < 256; word++)
          mem[word] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (index == sram_fault_pkg::faulty && addr_in == sram_fault_pkg::address)
        rd_out[sram_fault_pkg::position] <= sram_fault_pkg::value;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
