module oed_apb_bridge #(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        ready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        hold_write,
  output logic [1:0]  hold_kind,
  output logic [9:0]  hold_index,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  localparam logic [31:0] IDENTITY = 32'h0ed0_0001;

  typedef enum logic [1:0] {
    IDLE = 2'b00,
    LOAD = 2'b01,
    WAIT = 2'b11,
    DONE = 2'b10
  } state_t;

  state_t state;

  // core handshake inputs
  logic acknowledge_sync;
  logic core_ready_sync;

  oed_sync2 #(.WIDTH(2)) core_sync (
    .clk (pclk),
    .d   ({acknowledge, core_ready}),
    .q   ({acknowledge_sync, core_ready_sync})
  );

  // address decode in the setup phase
  // an access phase that finds the bridge idle is decoded as well. that happens when a
  // transfer starts while the reset synchronizer still holds the bridge in reset
  logic        setup;
  logic        is_identity;
  logic        is_status;
  logic        is_session;
  logic        is_type;
  logic        strobe_error;
  logic        local_read;
  logic        core_access;
  logic [31:0] local_data;

  assign setup        = apb_psel & (state == IDLE);
  assign is_identity  = apb_paddr == 14'd0;
  assign is_status    = apb_paddr == 14'd1;
  assign is_session   = (apb_paddr[15:14] == 2'b01) & ~apb_paddr[3];
  assign is_type      = apb_paddr[15:10] == 6'b100000;
  assign strobe_error = apb_pwrite & (apb_pstrb != 4'b1111);
  assign local_read   = (is_identity | is_status) & ~apb_pwrite;
  assign core_access  = (is_session | is_type) & ~strobe_error & core_ready_sync;
  assign local_data   = is_identity ? IDENTITY
                      : {20'd0, 4'(WINDOW_DEPTH), 7'd0, core_ready_sync};

  // holding registers for the core
  // they take no reset and no reset term in their enable, and the request rises one
  // cycle after they load. an apb reset that lands on a clock edge can then only cut
  // the request short and never hands the core a partly cleared access
  logic hold_clk;

  oed_clock_gate hold_gate (
    .clk         (pclk),
    .enable      (setup & core_access),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= apb_pwrite;
    hold_kind  <= is_type ? 2'd2 : {1'b0, apb_paddr[2]};
    hold_index <= is_type ? {2'b00, apb_paddr[9:2]} : apb_paddr[13:4];
    hold_wdata <= apb_pwdata;
  end

  // completion
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_data;

  always_comb begin
    complete       = 1'b0;
    complete_error = 1'b1;
    complete_data  = 32'd0;
    case (state)
      IDLE: begin
        complete       = setup & ~core_access;
        complete_error = ~local_read;
        complete_data  = local_read ? local_data : 32'd0;
      end
      LOAD: begin
        complete = ~core_ready_sync;
      end
      WAIT: begin
        complete       = acknowledge_sync | ~core_ready_sync;
        complete_error = ~acknowledge_sync;
        complete_data  = (acknowledge_sync & ~hold_write) ? response_data : 32'd0;
      end
      default: begin
      end
    endcase
  end

  logic response_clk;

  oed_clock_gate response_gate (
    .clk         (pclk),
    .enable      (complete | apb_reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_prdata <= complete_data;
  end

  // transfer control
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state       <= IDLE;
      request     <= 1'b0;
      ready       <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= complete;
      if (complete)
        apb_pslverr <= complete_error;
      case (state)
        IDLE: begin
          if (setup)
            state <= core_access ? LOAD : DONE;
        end
        LOAD: begin
          if (!core_ready_sync)
            state <= DONE;
          else if (!acknowledge_sync) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        end
        WAIT: begin
          if (complete) begin
            request <= 1'b0;
            state   <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
