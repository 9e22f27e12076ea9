module oed_apb_core (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        sweep_active,

  input  logic        request,
  input  logic        hold_write,
  input  logic [1:0]  hold_kind,
  input  logic [9:0]  hold_index,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        core_ready,

  output logic        op_valid,
  output logic        op_write,
  output logic [1:0]  op_kind,
  output logic [9:0]  op_index,
  output logic [31:0] op_wdata,
  input  logic        op_taken,
  input  logic        op_done,
  input  logic [31:0] op_rdata
);

  typedef enum logic [2:0] {
    IDLE          = 3'd0,
    PRESENT       = 3'd1,
    INFLIGHT      = 3'd2,
    DRAIN         = 3'd3,
    RESPOND       = 3'd4,
    WITHDRAW      = 3'd5,
    WITHDRAW_LAST = 3'd6
  } state_t;

  state_t state;
  logic   request_sync;
  logic   armed;
  logic   accept;

  oed_sync2 #(.WIDTH(1)) request_synchronizer (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // a request already high when the core leaves reset is left alone until it has
  // been seen low, because the apb side completes it with an error
  assign accept = (state == IDLE) & request_sync & armed & ~sweep_active;

  // access copy, qualified by the synchronized request
  logic copy_clk;

  oed_clock_gate copy_gate (
    .clk         (clk),
    .enable      (accept | core_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    op_write <= hold_write;
    op_kind  <= hold_kind;
    op_index <= hold_index;
    op_wdata <= hold_wdata;
  end

  // response, held while the acknowledge is high
  // The reset stays out of this gate's enable: an acknowledge that fell with a core reset may already
  // have crossed to the bridge, which then copies the data, so the register must hold it.
  logic response_clk;

  oed_clock_gate response_gate (
    .clk         (clk),
    .enable      (op_done & (state == INFLIGHT)),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= op_rdata;
  end

  // operation control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state       <= IDLE;
      armed       <= 1'b0;
      op_valid    <= 1'b0;
      acknowledge <= 1'b0;
      core_ready  <= 1'b0;
    end else begin
      core_ready <= ~sweep_active;
      if (!request_sync)
        armed <= 1'b1;
      case (state)
        IDLE: begin
          if (accept) begin
            op_valid <= 1'b1;
            state    <= PRESENT;
          end
        end
        PRESENT: begin
          if (op_taken) begin
            op_valid <= 1'b0;
            state    <= request_sync ? INFLIGHT : DRAIN;
          end else if (!request_sync) begin
            op_valid <= 1'b0;
            state    <= WITHDRAW;
          end
        end
        // A withdrawn operation can still issue in the last cycle of the valid or in the first cycle
        // after it, and HD's taken flag comes one cycle later, so the flag is watched for two cycles.
        WITHDRAW: begin
          state <= op_taken ? DRAIN : WITHDRAW_LAST;
        end
        WITHDRAW_LAST: begin
          state <= op_taken ? DRAIN : IDLE;
        end
        INFLIGHT: begin
          if (op_done) begin
            acknowledge <= request_sync;
            state       <= request_sync ? RESPOND : IDLE;
          end else if (!request_sync) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (op_done)
            state <= IDLE;
        end
        RESPOND: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
