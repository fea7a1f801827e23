// Register port on reg_clk: takes an access from the requester, holds it as a
// request level for the core, and returns reg_ack once the core's acknowledge
// level has come back through the synchronizer. Address, write data and the write
// flag stay in our flip-flops from request to acknowledge, so the core can sample
// them as qualified data; the read data is qualified the same way in return.
module jdc_register_port (
  input  logic        reg_clk,
  input  logic        reg_reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    WAITING = 2'd1,
    RELEASE = 2'd2
  } state_t;

  state_t state;
  logic   acknowledge_sync;

  jdc_synchronizer u_acknowledge_sync (
    .clk      (reg_clk),
    .reset    (reg_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // wait for the previous acknowledge to clear before a new request
  logic request_take;

  assign request_take = !reg_reset && state == IDLE && reg_req && !acknowledge_sync;

  // The qualified fields have no reset. The core still sees a request for a few clk
  // cycles after our reset drops it, and may take the access from them in that time.
  always_ff @(posedge reg_clk) begin
    if (request_take) begin
      request_write   <= reg_write;
      request_address <= reg_addr;
      request_wdata   <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      state     <= IDLE;
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (request_take) begin
            request <= 1'b1;
            state   <= WAITING;
          end
        end
        WAITING: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            if (!request_write) begin
              reg_rdata <= acknowledge_data;
            end
            state <= RELEASE;
          end
        end
        default: begin
          // reg_req is sampled again only after the requester has seen reg_ack
          if (!acknowledge_sync && !reg_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read data must be stable from the reg_clk edge before it is taken to the edge after
  logic [31:0] acknowledge_data_sampled;

  always_ff @(posedge reg_clk) begin
    acknowledge_data_sampled <= acknowledge_data;
    if (!reg_reset && state == WAITING && acknowledge_sync && !request_write) begin
      assert (acknowledge_data == acknowledge_data_sampled)
        else $error("read data changed in the reg_clk cycle before it was taken");
    end
    if (!reg_reset && state == RELEASE && reg_ack && !request_write) begin
      assert (acknowledge_data == reg_rdata)
        else $error("read data changed in the reg_clk cycle after it was taken");
    end
  end

endmodule
