module config_sync
  import masan_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   start,
  input  logic                   start_write,
  input  logic [RING_ADDR_W-1:0] start_addr,
  input  logic [RING_REG_W-1:0]  start_data,
  output logic                   idle,
  output logic                   done,
  output logic [RING_REG_W-1:0]  done_data,
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   access_valid,
  output logic                   access_write,
  output logic [RING_ADDR_W-1:0] access_addr,
  output logic [RING_REG_W-1:0]  access_data,
  input  logic [RING_REG_W-1:0]  read_data
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_LAUNCH,
    RING_WAIT_ACK,
    RING_WAIT_RELEASE
  } ring_state_t;

  typedef enum logic [2:0] {
    CLK_IDLE,
    CLK_ACCESS,
    CLK_CAPTURE,
    CLK_PRESENT,
    CLK_ACKNOWLEDGE
  } clk_state_t;

  ring_state_t           ring_state;
  logic                  request;
  logic                  acknowledge_sync;
  logic                  held_write;
  logic [RING_ADDR_W-1:0] held_addr;
  logic [RING_REG_W-1:0] held_data;
  clk_state_t            clk_state;
  logic                  request_sync;
  logic                  acknowledge;
  logic [RING_REG_W-1:0] response_data;
  logic [5:0]            settle_count;
  logic                  armed;

  // the ring side holds the request bundle steady from a cycle before request rises until the next access
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (start) begin
            ring_state <= RING_LAUNCH;
          end
        end
        RING_LAUNCH: begin
          request <= 1'b1;
          ring_state <= RING_WAIT_ACK;
        end
        RING_WAIT_ACK: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            done <= 1'b1;
            ring_state <= RING_WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_IDLE && start) begin
      held_write <= start_write;
      held_addr <= start_addr;
      held_data <= start_data;
    end
    if (ring_state == RING_WAIT_ACK && acknowledge_sync) begin
      done_data <= response_data;
    end
  end

  // a new access starts only once the acknowledge of the last one has fallen
  assign idle = (ring_state == RING_IDLE) & ~acknowledge_sync;

  sync_cell u_sync_acknowledge (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_cell u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // clk side waits 64 cycles after its reset, so that an acknowledge cut short by the reset is seen
  // low by the ring side before a repeated access can move response_data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      armed <= 1'b0;
      clk_state <= CLK_IDLE;
      acknowledge <= 1'b0;
    end else begin
      if (!armed) begin
        settle_count <= settle_count + 1'b1;
      end
      armed <= armed | (&settle_count);
      case (clk_state)
        CLK_IDLE: begin
          if (armed & request_sync) begin
            clk_state <= CLK_ACCESS;
          end
        end
        CLK_ACCESS: begin
          clk_state <= CLK_CAPTURE;
        end
        CLK_CAPTURE: begin
          clk_state <= CLK_PRESENT;
        end
        CLK_PRESENT: begin
          acknowledge <= 1'b1;
          clk_state <= CLK_ACKNOWLEDGE;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            clk_state <= CLK_IDLE;
          end
        end
      endcase
    end
  end

  // the held request is copied into clk flops as the access starts, so that the crossing paths end
  // on flops with no logic in front of them
  always_ff @(posedge clk) begin
    if (clk_state == CLK_IDLE && armed && request_sync) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_data <= held_data;
    end
  end

  // the register is read back a cycle after the access, then held for the ring side
  always_ff @(posedge clk) begin
    if (clk_state == CLK_CAPTURE) begin
      response_data <= read_data;
    end
  end

  assign access_valid = clk_state == CLK_ACCESS;

endmodule
