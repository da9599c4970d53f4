// APB3 slave on pclk in front of the register file on clk. Each access crosses with a
// four-phase request and acknowledge, and each side holds its data while its handshake signal
// is asserted, so the other side captures that data only on a synchronized edge. The APB side
// learns of a core reset through two pclk flops. While it sees the core in reset it answers at
// once with an error, and an access in flight when the core resets ends with an error too,
// unless the core's answer reached the APB side first.
module ntff_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_reset_n,
  input  logic        apb_sel,
  input  logic        apb_write,
  input  logic [11:2] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_valid,
  input  logic        bus_ready,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bus_slverr
);

  // The handshake wires are active low (req_n, ack_n). A synchronizer fresh out of reset then
  // reads "busy", so after its own reset each side waits for a real sample of the other side
  // idle before it raises or answers a request.
  logic        req_n;
  logic        ack_n;
  logic        req_n_sync;
  logic        ack_n_sync;
  logic        core_ready;

  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic [31:0] rsp_rdata;
  logic        rsp_slverr;

  // APB side

  typedef enum logic [1:0] {
    APB_INIT,
    APB_IDLE,
    APB_WAIT,
    APB_DRAIN
  } apb_state_e;

  apb_state_e apb_state;

  ntff_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack_n),
    .q     (ack_n_sync)
  );

  // core_reset_n falls asynchronously, so it is resampled before it reaches any register here
  ntff_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_reset_n),
    .q     (core_ready)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_state <= APB_INIT;
      req_n <= 1'b1;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      case (apb_state)
        APB_INIT: begin
          if (ack_n_sync) begin
            apb_state <= APB_IDLE;
          end
        end

        // We start in the setup phase and ignore apb_enable. An access whose setup phase fell
        // in APB_INIT is taken in its access phase instead.
        APB_IDLE: begin
          if (apb_sel && !core_ready) begin
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
            apb_state <= APB_DRAIN;
          end else if (apb_sel) begin
            req_n <= 1'b0;
            apb_state <= APB_WAIT;
          end
        end

        // ack_n_sync and core_ready are sampled at the same edges, so an acknowledge seen with
        // core_ready still high was given before the core reset started. The response words keep
        // their value through that reset, so such an access still ends with its true answer.
        APB_WAIT: begin
          if (!core_ready) begin
            req_n <= 1'b1;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
            apb_state <= APB_DRAIN;
          end else if (!ack_n_sync) begin
            req_n <= 1'b1;
            apb_ready <= 1'b1;
            apb_slverr <= rsp_slverr;
            apb_rdata <= rsp_rdata;
            apb_state <= APB_DRAIN;
          end
        end

        APB_DRAIN: begin
          apb_ready <= 1'b0;
          apb_slverr <= 1'b0;
          if (ack_n_sync) begin
            apb_state <= APB_IDLE;
          end
        end

        default: begin
          apb_state <= APB_INIT;
        end
      endcase
    end
  end

  // Request words, held while req_n is low. They have no reset, because an APB reset raises req_n
  // at once while the core side may still see it low for two clk cycles and take these words. They
  // are loaded with every request, so their start value is never read.
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && apb_sel && core_ready) begin
      req_addr <= apb_addr;
      req_write <= apb_write;
      req_wdata <= apb_wdata;
    end
  end

  // core side

  typedef enum logic [1:0] {
    CORE_INIT,
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_e;

  core_state_e core_state;
  logic        dropped;

  ntff_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_n),
    .q     (req_n_sync)
  );

  assign bus_valid = core_state == CORE_ACCESS;

  // An APB reset can drop the request while the access is under way. We then finish the
  // access but send no acknowledge, and we remember the drop so that a new request raised
  // meanwhile is not taken for the old one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_INIT;
      ack_n <= 1'b1;
      dropped <= 1'b0;
    end else begin
      case (core_state)
        CORE_INIT: begin
          if (req_n_sync) begin
            core_state <= CORE_IDLE;
          end
        end

        CORE_IDLE: begin
          dropped <= 1'b0;
          if (!req_n_sync) begin
            core_state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          if (req_n_sync) begin
            dropped <= 1'b1;
          end
          if (bus_ready && (dropped || req_n_sync)) begin
            core_state <= CORE_IDLE;
          end else if (bus_ready) begin
            ack_n <= 1'b0;
            core_state <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (req_n_sync) begin
            ack_n <= 1'b1;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_INIT;
        end
      endcase
    end
  end

  // request data, taken once the synchronized request is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_addr <= '0;
      bus_write <= 1'b0;
      bus_wdata <= '0;
    end else if (core_state == CORE_IDLE && !req_n_sync) begin
      bus_addr <= req_addr;
      bus_write <= req_write;
      bus_wdata <= req_wdata;
    end
  end

  // Response words, held while ack_n is low. They have no reset, because a core reset drops
  // ack_n at once while the APB side may still see it low for two pclk cycles and take these
  // words. They are loaded before every acknowledge, so their start value is never read.
  always_ff @(posedge clk) begin
    if (bus_valid && bus_ready) begin
      rsp_rdata <= bus_rdata;
      rsp_slverr <= bus_slverr;
    end
  end

endmodule
