// Event log in u_log, a circular buffer of 512 entries. Each report is
// appended as three entries in three consecutive write cycles, or dropped
// whole and counted when fewer than three entries are free. Entries are
// drained by reads into a two-entry skid buffer that drives the AXI4-Stream
// master, and software accesses take single cycles of the port in between.
module top_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_valid,
  input  logic [1:0]   rec_lane,
  input  logic [191:0] rec_beats,
  output logic         log_done,
  input  logic         enable,
  output logic         log_tvalid,
  input  logic         log_tready,
  output logic [63:0]  log_tdata,
  output logic         log_tlast,
  output logic [9:0]   fill,
  output logic [31:0]  drops,
  input  logic         drops_clear,
  input  logic         sw_req,
  input  logic         sw_write,
  input  logic [8:0]   sw_addr,
  input  logic [63:0]  sw_wdata,
  output logic         sw_ack,
  output logic [63:0]  sw_rdata
);

  logic        report_taken;
  logic        report_new;
  logic        full;
  logic        drop;
  logic        appending;
  logic [1:0]  append_beat;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [1:0]  drain_beat;
  logic [1:0]  queued;
  logic        software_pending;
  logic        append_write;
  logic        software_access;
  logic        drain_read;
  logic [2:0]  drain_pipe;
  logic [2:0]  last_pipe;
  logic [2:0]  software_pipe;
  logic        arrival;
  logic        pop;
  logic        head_load;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic [63:0] entry;
  logic        memory_request;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] read_data;

  // Port use per cycle: append, then software, then drain
  assign append_write = appending;
  assign software_access = ~appending & software_pending;
  assign drain_read = ~appending & ~software_pending & (fill != '0) & ~queued[1];

  // record intake
  assign report_new = rec_valid & ~report_taken;
  assign full = fill > 10'd509;
  assign drop = ~appending & report_new & enable & full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_taken <= 1'b0;
      appending <= 1'b0;
      append_beat <= '0;
      log_done <= 1'b0;
    end else begin
      log_done <= 1'b0;
      if (!rec_valid)
        report_taken <= 1'b0;
      if (!appending && report_new) begin
        report_taken <= 1'b1;
        if (enable && !full) begin
          appending <= 1'b1;
          append_beat <= '0;
        end else begin
          log_done <= 1'b1;
        end
      end
      if (appending) begin
        append_beat <= append_beat + 2'd1;
        if (append_beat == 2'd2) begin
          appending <= 1'b0;
          log_done <= 1'b1;
        end
      end
    end
  end

  // A drop in the cycle of a clear counts after the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drops <= '0;
    else if (drops_clear)
      drops <= {31'd0, drop};
    else if (drop)
      drops <= drops + 32'd1;
  end

  // entry formats
  always_comb begin
    case (append_beat)
      2'd0:
        entry = {8'hA5, 4'd3, 4'd1, rec_beats[79:64], rec_beats[63:32]};
      2'd1:
        entry = {rec_beats[31:8], rec_lane, 6'd0, rec_beats[95:80], rec_beats[127:112]};
      default:
        entry = {rec_beats[111:96], 16'd0, rec_beats[159:128]};
    endcase
  end

  // pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      drain_beat <= '0;
      software_pending <= 1'b0;
    end else begin
      if (append_write) begin
        write_pointer <= write_pointer + 9'd1;
        fill <= fill + 10'd1;
      end
      if (drain_read) begin
        read_pointer <= read_pointer + 9'd1;
        fill <= fill - 10'd1;
        drain_beat <= (drain_beat == 2'd2) ? 2'd0 : drain_beat + 2'd1;
      end
      if (sw_req)
        software_pending <= 1'b1;
      else if (software_access)
        software_pending <= 1'b0;
    end
  end

  assign memory_request = append_write | software_access | drain_read;
  assign memory_write = append_write | (software_access & sw_write);
  assign memory_address = append_write ? write_pointer : (software_access ? sw_addr : read_pointer);
  assign memory_wdata = append_write ? entry : sw_wdata;

  sram_512x64 u_log (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (memory_request),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_wdata),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

  // read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pipe <= '0;
      last_pipe <= '0;
      software_pipe <= '0;
    end else begin
      drain_pipe <= {drain_pipe[1:0], drain_read};
      last_pipe <= {last_pipe[1:0], drain_read & (drain_beat == 2'd2)};
      software_pipe <= {software_pipe[1:0], software_access};
    end
  end

  assign arrival = drain_pipe[2];
  assign sw_ack = software_pipe[2];
  assign sw_rdata = read_data;

  // Skid buffer. A read is issued only while fewer than two drained entries
  // are queued in flight or in the buffer, so an arrival always finds room.
  // The pop is left out of that count, and the spare register takes every
  // arrival whether it is kept or not, which keeps log_tready on the head
  // register's enable and the valid flags.
  assign pop = log_tvalid & log_tready;
  assign head_load = ~log_tvalid | log_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      log_tvalid <= 1'b0;
      log_tlast <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      queued <= queued + {1'b0, drain_read} - {1'b0, pop};
      if (head_load) begin
        log_tvalid <= spare_valid | arrival;
        spare_valid <= spare_valid & arrival;
        if (spare_valid)
          log_tlast <= spare_last;
        else if (arrival)
          log_tlast <= last_pipe[2];
      end else if (arrival) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (spare_valid || arrival)) begin
      if (spare_valid)
        log_tdata <= spare_data;
      else
        log_tdata <= read_data;
    end
    if (arrival) begin
      spare_data <= read_data;
      spare_last <= last_pipe[2];
    end
  end

endmodule
