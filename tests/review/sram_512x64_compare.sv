// sram_512x64 for the review runs of the locked benches: the release 1.3
// wrapper (renamed sram_512x64_r13 at build time) drives the outputs, and
// release 1.2 beside it must give the same read_data at every edge.
module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] old_data;

  sram_512x64_r13 u_new (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (read_data)
  );

  sram_512x64_r12 u_old (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (old_data)
  );

  longint cycles = 0;
  longint reads = 0;
  longint mismatches = 0;

  always @(posedge clk) begin
    cycles++;
    if (u_new.reading_q)
      reads++;
    if (read_data !== old_data) begin
      mismatches++;
      if (mismatches <= 5)
        $error("sram compare: read_data mismatch in %m, 0x%h against 0x%h in release 1.2 at cycle %0d", read_data, old_data, cycles);
    end
  end

  final
    $display("sram compare: %m, %0d cycles compared, %0d reads loaded, %0d mismatches", cycles, reads, mismatches);

endmodule
