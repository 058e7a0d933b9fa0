// Request queue, critical and best-effort rings

module dmc_req_queue
  import dmc_pkg::*;
#(
  parameter int WRITE = 0
) (
  input  logic  clk,
  input  logic  rst_n,

  // enqueue from the front end
  input  logic  enq_valid,
  output logic  enq_ready,
  input  logic  enq_ring,
  input  logic  enq_barrier,
  input  unit_t enq_unit,

  // ring heads to the tracker
  output logic  crit_valid,
  output unit_t crit_unit,
  input  logic  crit_pop,
  output logic  be_valid,
  output unit_t be_unit,
  input  logic  be_pop
);

  // SRAM rows 0 to 63 hold the critical ring, rows 64 to 255 the best-effort ring
  localparam logic [7:0] BeFirstRow = 8'd64;
  localparam logic [7:0] BeLastRow  = 8'd255;
  localparam logic [7:0] BeRows     = 8'd192;

  logic       enq_phase;
  logic       enq_fire;
  logic       crit_space;
  logic       be_space;

  logic [5:0] crit_wr_ptr;
  logic [5:0] crit_rd_ptr;
  logic [6:0] crit_count;
  logic [6:0] crit_total;
  logic [5:0] crit_pop_seq;
  logic [7:0] be_wr_row;
  logic [7:0] be_rd_row;
  logic [7:0] be_count;

  logic       read_issue;
  logic       read_ring;
  logic       need_crit;
  logic       need_be;
  logic       read1_valid;
  logic       read1_ring;
  logic       read2_valid;
  logic       read2_ring;
  logic       arrive_crit;
  logic       arrive_be;

  logic       crit_head_valid;
  unit_t      crit_head;
  logic       crit_next_valid;
  unit_t      crit_next;
  logic       be_head_valid;
  logic       be_head_hold;
  unit_t      be_head;
  logic       be_next_valid;
  unit_t      be_next;

  logic       sram_enable;
  logic [7:0] sram_addr;
  unit_t      sram_wdata;
  unit_t      sram_rdata;

  // Return 1 while a best-effort unit still waits for critical units that
  // were enqueued before it. The six-bit barrier cannot tell a pointer that
  // the pops have passed from one they have not reached, so a distance larger
  // than the critical occupancy counts as passed.
  function automatic logic barrier_hold(input logic [6:0] aux, input logic [5:0] pop_seq,
                                        input logic [6:0] outstanding);
    logic [5:0] older;
    older = aux[5:0] - pop_seq;
    return (WRITE != 0) && aux[6] && (older != 6'd0) && ({1'b0, older} <= outstanding);
  endfunction

  // Alternate enqueue and dequeue cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_phase <= 1'b0;
    end else begin
      enq_phase <= !enq_phase;
    end
  end

  // Check ring space
  // The write queue keeps the critical ring below 64 units in all, heads
  // included, so that a stored barrier pointer is never ambiguous.
  assign crit_space = (WRITE != 0) ? (crit_total < 7'd63) : !crit_count[6];
  assign be_space   = (be_count != BeRows);
  assign enq_ready  = enq_phase && (enq_ring ? crit_space : be_space);
  assign enq_fire   = enq_valid && enq_ready;

  // Choose the ring to prefetch, critical first
  assign arrive_crit = read2_valid && read2_ring;
  assign arrive_be   = read2_valid && !read2_ring;
  assign need_crit   = (crit_count != 7'd0)
                     && ({1'b0, crit_head_valid} + {1'b0, crit_next_valid} + {1'b0, arrive_crit} < 2'd2);
  assign need_be     = (be_count != 8'd0)
                     && ({1'b0, be_head_valid} + {1'b0, be_next_valid} + {1'b0, arrive_be} < 2'd2);
  assign read_issue  = !enq_phase && (need_crit || need_be);
  assign read_ring   = need_crit;

  // Store the barrier pointer in place of aux
  always_comb begin
    sram_wdata = enq_unit;
    if ((WRITE != 0) && enq_barrier && !enq_ring) begin
      sram_wdata.aux = {1'b1, crit_wr_ptr};
    end
  end

  // Drive the SRAM port
  always_comb begin
    if (enq_phase) begin
      sram_enable = enq_fire;
      sram_addr   = enq_ring ? {2'b00, crit_wr_ptr} : be_wr_row;
    end else begin
      sram_enable = read_issue;
      sram_addr   = read_ring ? {2'b00, crit_rd_ptr} : be_rd_row;
    end
  end

  dmc_sram_256x48 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (enq_phase),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // Update pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crit_wr_ptr  <= '0;
      crit_rd_ptr  <= '0;
      crit_count   <= '0;
      crit_total   <= '0;
      crit_pop_seq <= '0;
      be_wr_row    <= BeFirstRow;
      be_rd_row    <= BeFirstRow;
      be_count     <= '0;
      read1_valid  <= 1'b0;
      read1_ring   <= 1'b0;
      read2_valid  <= 1'b0;
      read2_ring   <= 1'b0;
    end else begin
      if (enq_fire && enq_ring) begin
        crit_wr_ptr <= crit_wr_ptr + 6'd1;
      end
      if (enq_fire && !enq_ring) begin
        be_wr_row <= (be_wr_row == BeLastRow) ? BeFirstRow : be_wr_row + 8'd1;
      end
      if (read_issue && read_ring) begin
        crit_rd_ptr <= crit_rd_ptr + 6'd1;
      end
      if (read_issue && !read_ring) begin
        be_rd_row <= (be_rd_row == BeLastRow) ? BeFirstRow : be_rd_row + 8'd1;
      end
      crit_count <= crit_count + {6'd0, enq_fire && enq_ring} - {6'd0, read_issue && read_ring};
      be_count   <= be_count + {7'd0, enq_fire && !enq_ring} - {7'd0, read_issue && !read_ring};
      crit_total <= crit_total + {6'd0, enq_fire && enq_ring} - {6'd0, crit_pop};
      if (crit_pop) begin
        crit_pop_seq <= crit_pop_seq + 6'd1;
      end
      read1_valid <= read_issue;
      read1_ring  <= read_ring;
      read2_valid <= read1_valid;
      read2_ring  <= read1_ring;
    end
  end

  // Refill the critical head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crit_head_valid <= 1'b0;
      crit_next_valid <= 1'b0;
    end else if (!crit_head_valid || crit_pop) begin
      crit_head_valid <= crit_next_valid || arrive_crit;
      crit_next_valid <= crit_next_valid && arrive_crit;
    end else if (arrive_crit) begin
      crit_next_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!crit_head_valid || crit_pop) begin
      crit_head <= crit_next_valid ? crit_next : sram_rdata;
      if (crit_next_valid) begin
        crit_next <= sram_rdata;
      end
    end else if (arrive_crit) begin
      crit_next <= sram_rdata;
    end
  end

  // Refill the best-effort head and its barrier hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      be_head_valid <= 1'b0;
      be_head_hold  <= 1'b0;
      be_next_valid <= 1'b0;
    end else if (!be_head_valid || be_pop) begin
      be_head_valid <= be_next_valid || arrive_be;
      be_next_valid <= be_next_valid && arrive_be;
      be_head_hold  <= be_next_valid ? barrier_hold(be_next.aux, crit_pop_seq, crit_total)
                                     : barrier_hold(sram_rdata.aux, crit_pop_seq, crit_total);
    end else begin
      be_head_hold <= barrier_hold(be_head.aux, crit_pop_seq, crit_total);
      if (arrive_be) begin
        be_next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!be_head_valid || be_pop) begin
      be_head <= be_next_valid ? be_next : sram_rdata;
      if (be_next_valid) begin
        be_next <= sram_rdata;
      end
    end else if (arrive_be) begin
      be_next <= sram_rdata;
    end
  end

  assign crit_valid = crit_head_valid;
  assign crit_unit  = crit_head;
  assign be_valid   = be_head_valid && !be_head_hold;
  assign be_unit    = be_head;

endmodule
