// ============================================================================
// vba_pool.sv : slice overflow pool, allocator and arbiter
// ============================================================================
module vba_pool
  import vba_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Frame start
  input  logic                       start,
  input  logic [STAMP_W-1:0]         start_stamp,
  input  logic                       start_clear,

  // Sub-bank requests
  input  logic [SUBBANKS-1:0]        req_valid,
  input  logic [SUBBANKS-1:0][1:0]   req_op,
  input  logic [SUBBANKS-1:0][8:0]   req_index,
  input  logic [SUBBANKS-1:0][63:0]  req_data,
  output logic [SUBBANKS-1:0]        grant,

  // Responses
  output logic [SUBBANKS-1:0]        rsp_valid,
  output logic [63:0]                rsp_data,
  output logic [8:0]                 rsp_index,
  output logic                       rsp_full,

  // Pool SRAMs, index bit 8 selects the SRAM
  output logic [1:0]                 sram_ce,
  output logic                       sram_we,
  output logic [7:0]                 sram_addr,
  output logic [63:0]                sram_wdata,
  input  logic [63:0]                sram_rdata_0,
  input  logic [63:0]                sram_rdata_1,

  output logic                       idle
);

  localparam logic [1:0] POOL_READ  = 2'd0;
  localparam logic [1:0] POOL_WRITE = 2'd1;
  localparam logic [1:0] POOL_ALLOC = 2'd2;

  // ==========================================================================
  // Clear and scrub control
  // ==========================================================================
  typedef enum logic [2:0] {
    P_IDLE,
    P_CLEAR,
    P_SCRUB_READ,
    P_SCRUB_WAIT,
    P_SCRUB_DATA,
    P_SCRUB_FIX
  } pool_state_t;

  pool_state_t        state;
  logic               clear_pending;
  logic               scrub_pending;
  logic [STAMP_W-1:0] stamp;
  logic [7:0]         clear_row;
  logic [7:0]         scrub_row;
  logic               scrub_side;
  logic               busy;

  assign busy = clear_pending || scrub_pending || (state != P_IDLE);

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================
  logic [1:0] last;
  logic [1:0] pick;
  logic       any_req;

  always_comb begin
    pick    = last;
    any_req = 1'b0;
    // The candidate is unsigned two-bit arithmetic. A size cast of an int
    // stays signed, and synthesis takes candidates 2 and 3 as -2 and -1.
    for (int step = SUBBANKS; step >= 1; step--) begin
      if (req_valid[last + 2'(step)]) begin
        pick    = last + 2'(step);
        any_req = 1'b1;
      end
    end
  end

  always_comb begin
    grant = '0;
    if (any_req && !busy) begin
      grant[pick] = 1'b1;
    end
  end

  // ==========================================================================
  // Allocator
  // ==========================================================================
  logic [9:0] alloc_next;
  logic       granted;
  logic [1:0] g_op;
  logic [8:0] g_index;
  logic       g_full;
  logic       g_alloc;

  assign granted = any_req && !busy;
  assign g_op    = req_op[pick];
  assign g_alloc = granted && (g_op == POOL_ALLOC);
  assign g_full  = g_alloc && (alloc_next == 10'(POOL_ENTRIES));
  assign g_index = (g_op == POOL_ALLOC) ? alloc_next[8:0] : req_index[pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_next <= '0;
      last       <= 2'(SUBBANKS - 1);
    end else begin
      if (state == P_CLEAR) begin
        alloc_next <= '0;
      end else if (g_alloc && !g_full) begin
        alloc_next <= alloc_next + 10'd1;
      end
      if (granted) begin
        last <= pick;
      end
    end
  end

  // ==========================================================================
  // Command stage: SRAM inputs come straight from these registers
  // ==========================================================================
  logic       cmd_valid;
  logic [1:0] cmd_src;
  logic [8:0] cmd_index;
  logic       cmd_full;
  logic       cmd_scrub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      sram_ce   <= '0;
      sram_we   <= 1'b0;
      cmd_scrub <= 1'b0;
    end else begin
      cmd_valid <= granted;
      cmd_scrub <= (state == P_SCRUB_READ);
      if (granted) begin
        sram_ce <= g_full ? 2'b00 : (g_index[8] ? 2'b10 : 2'b01);
        sram_we <= (g_op != POOL_READ);
      end else if (state == P_CLEAR) begin
        sram_ce <= 2'b11;
        sram_we <= 1'b1;
      end else if (state == P_SCRUB_READ) begin
        sram_ce <= scrub_side ? 2'b10 : 2'b01;
        sram_we <= 1'b0;
      end else if (state == P_SCRUB_FIX) begin
        sram_ce <= scrub_side ? 2'b10 : 2'b01;
        sram_we <= 1'b1;
      end else begin
        sram_ce <= 2'b00;
        sram_we <= 1'b0;
      end
    end
  end

  logic [63:0] fixed;

  always_ff @(posedge clk) begin
    if (granted) begin
      cmd_src    <= pick;
      cmd_index  <= g_index;
      cmd_full   <= g_full;
      sram_addr  <= g_index[7:0];
      sram_wdata <= req_data[pick];
    end else if (state == P_CLEAR) begin
      sram_addr  <= clear_row;
      sram_wdata <= '0;
    end else if (state == P_SCRUB_READ) begin
      sram_addr  <= scrub_row;
      cmd_index  <= {scrub_side, scrub_row};
    end else if (state == P_SCRUB_FIX) begin
      sram_addr  <= scrub_row;
      sram_wdata <= fixed;
    end
  end

  // ==========================================================================
  // Data stage and response
  // ==========================================================================
  logic       data_valid;
  logic       data_scrub;
  logic [1:0] data_src;
  logic [8:0] data_index;
  logic       data_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_scrub <= 1'b0;
      rsp_valid  <= '0;
    end else begin
      data_valid <= cmd_valid;
      data_scrub <= cmd_scrub;
      rsp_valid  <= '0;
      if (data_valid) begin
        rsp_valid[data_src] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    data_src   <= cmd_src;
    data_index <= cmd_index;
    data_full  <= cmd_full;
  end

  always_ff @(posedge clk) begin
    if (data_valid || data_scrub) begin
      rsp_data  <= data_index[8] ? sram_rdata_1 : sram_rdata_0;
      rsp_index <= data_index;
      rsp_full  <= data_full;
    end
  end

  // Scrub: a valid entry older than half the stamp range is pulled forward.
  logic [STAMP_W-1:0] age;

  assign age   = stamp - rsp_data[51:36];
  assign fixed = (rsp_data[63] && age[STAMP_W-1]) ? {rsp_data[63:52], stamp ^ 16'h8000, rsp_data[35:0]} : rsp_data;

  // ==========================================================================
  // Clear and scrub sequence
  // ==========================================================================
  // Requests granted before a start finish first, because the command and
  // data stages are shared with the scrub.
  logic pipe_empty;

  assign pipe_empty = !cmd_valid && !data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= P_IDLE;
      clear_pending <= 1'b1;
      scrub_pending <= 1'b0;
      stamp         <= '0;
      clear_row     <= '0;
      scrub_row     <= '0;
      scrub_side    <= 1'b0;
    end else begin
      if (start) begin
        stamp         <= start_stamp;
        scrub_pending <= 1'b1;
        if (start_clear) begin
          clear_pending <= 1'b1;
        end
      end

      case (state)
        P_IDLE: begin
          if (clear_pending && pipe_empty) begin
            state     <= P_CLEAR;
            clear_row <= '0;
          end else if (scrub_pending && pipe_empty) begin
            state      <= P_SCRUB_READ;
            scrub_side <= 1'b0;
          end
        end
        P_CLEAR: begin
          clear_row <= clear_row + 8'd1;
          if (clear_row == 8'hFF) begin
            state         <= P_IDLE;
            clear_pending <= start && start_clear;
          end
        end
        P_SCRUB_READ: begin
          state <= P_SCRUB_WAIT;
        end
        P_SCRUB_WAIT: begin
          state <= P_SCRUB_DATA;
        end
        P_SCRUB_DATA: begin
          state <= P_SCRUB_FIX;
        end
        P_SCRUB_FIX: begin
          scrub_side <= !scrub_side;
          if (scrub_side) begin
            state         <= P_IDLE;
            scrub_row     <= scrub_row + 8'd1;
            scrub_pending <= start;
          end else begin
            state <= P_SCRUB_READ;
          end
        end
        default: begin
          state <= P_IDLE;
        end
      endcase
    end
  end

  assign idle = !busy && pipe_empty && (rsp_valid == '0) && (sram_ce == 2'b00);

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  // Checks wait for a first reset, because a simulation may start from any
  // state and the reset input is itself a register.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $onehot0(grant));
  a_known_op: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    granted |-> ((g_op == POOL_READ) || (g_op == POOL_WRITE) || (g_op == POOL_ALLOC)));
  a_alloc_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (g_alloc && !g_full) |-> (g_index == alloc_next[8:0]));
`endif

endmodule
