// Statistics in u_stats. An estimated report, when statistics are enabled,
// updates its carrier's MER word and the histogram bin of its MODCOD. The
// two words are read back to back and written back in the order they
// return. Any other report is done at once, and software accesses are
// served only between updates, so no word is ever seen half updated.
module top_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_valid,
  input  logic [1:0]   rec_lane,
  input  logic [191:0] rec_beats,
  output logic         stats_done,
  input  logic         enable,
  input  logic         sw_req,
  input  logic         sw_write,
  input  logic [8:0]   sw_addr,
  input  logic [63:0]  sw_wdata,
  output logic         sw_ack,
  output logic [63:0]  sw_rdata
);

  logic [5:0]  step;
  logic        idle;
  logic        software;
  logic        report_taken;
  logic        report_new;
  logic        software_pending;
  logic [6:0]  tag;
  logic        estimated;
  logic [6:0]  modcod;
  logic [15:0] mer;
  logic signed [11:0] value;
  logic [63:0] word;
  logic [15:0] count;
  logic [23:0] sum;
  logic signed [11:0] minimum;
  logic signed [11:0] maximum;
  logic        saturated;
  logic        first;
  logic [63:0] carrier_next;
  logic        low_ones;
  logic [63:0] bin_next;
  logic        memory_request;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [63:0] memory_wdata;

  // record fields
  assign tag = rec_beats[31:25];
  assign estimated = rec_beats[7];
  assign modcod = rec_beats[23:17];
  assign mer = rec_beats[95:80];

  // An update reads the carrier word in step 0 and the bin in step 1,
  // writes the carrier word in step 3 and the bin in step 5. A software
  // access uses step 0 and ends after step 3.
  assign idle = step == '0;
  assign report_new = rec_valid & ~report_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      software <= 1'b0;
      report_taken <= 1'b0;
      software_pending <= 1'b0;
      stats_done <= 1'b0;
      sw_ack <= 1'b0;
    end else begin
      step <= {step[4:0], 1'b0};
      if (step[3] && software)
        step <= '0;
      stats_done <= step[5];
      sw_ack <= step[3] & software;
      if (!rec_valid)
        report_taken <= 1'b0;
      if (sw_req)
        software_pending <= 1'b1;

      if (idle && report_new) begin
        report_taken <= 1'b1;
        if (enable && estimated) begin
          step <= 6'b000001;
          software <= 1'b0;
        end else begin
          stats_done <= 1'b1;
        end
      end else if (idle && software_pending) begin
        step <= 6'b000001;
        software <= 1'b1;
        software_pending <= 1'b0;
      end
    end
  end

  // Clamp MER to 12 bits
  always_comb begin
    if (mer[15:11] == {5{mer[15]}})
      value = mer[11:0];
    else
      value = {mer[15], {11{~mer[15]}}};
  end

  // carrier word update
  assign count = word[63:48];
  assign sum = word[47:24];
  assign minimum = word[23:12];
  assign maximum = word[11:0];
  assign saturated = &count;
  assign first = count == '0;

  always_comb begin
    carrier_next[63:48] = count + 16'd1;
    carrier_next[47:24] = sum + {{12{value[11]}}, value};
    if (first || value < minimum)
      carrier_next[23:12] = value;
    else
      carrier_next[23:12] = minimum;
    if (first || value > maximum)
      carrier_next[11:0] = value;
    else
      carrier_next[11:0] = maximum;
  end

  // Bin increment in two halves. The bin word sits in the read register
  // from step 4, so the carry out of its low half is registered there and
  // no 64-bit carry chain lands in the write cycle.
  always_ff @(posedge clk) begin
    low_ones <= &word[31:0];
  end

  assign bin_next = {word[63:32] + {31'd0, low_ones}, word[31:0] + 32'd1};

  // SRAM port. A saturated carrier word is not written at all.
  assign memory_request = step[0] | (step[1] & ~software) | (step[3] & ~software & ~saturated) | step[5];
  assign memory_write = (step[0] & software & sw_write) | step[3] | step[5];
  assign memory_address = software ? sw_addr : {1'b0, step[1] | step[5], (step[1] | step[5]) ? modcod : tag};
  assign memory_wdata = software ? sw_wdata : (step[5] ? bin_next : carrier_next);

  sram_512x64 u_stats (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (memory_request),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_wdata),
    .write_mask ({64{1'b1}}),
    .read_data  (word)
  );

  assign sw_rdata = word;

endmodule
