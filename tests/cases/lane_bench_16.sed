# The locked lane bench with the lane built at 16 datapaths. The bench
# derives its sweep limit from DATAPATHS_EXPECTED, so the limit becomes the
# specification's 30,000 cycles.
s/^\(  localparam int DATAPATHS_EXPECTED = \)8;$/\116;/
s/^  acq_lane dut ($/  acq_lane #(.DATAPATHS(16)) dut (/
