// Register port bridge

module spa_axil_bridge (
  input  logic        ctl_clk,
  input  logic        ctl_reset,
  input  logic        ctl_reset_pin_n,
  input  logic        select_reset,
  input  logic        running_a,
  input  logic        running_b,
  output logic        clock_select,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  // ignore the byte offset of whole-word registers
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:2] reg_address,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strobe,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  localparam logic [31:0] BLOCK_ID = 32'h5350_4131;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CORE_WAIT,
    CORE_REQUEST,
    CORE_RELEASE,
    RESPOND
  } bridge_state_t;

  bridge_state_t state;

  logic        aw_held;
  logic [11:2] aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic [31:0] response_data;
  logic        response_error;
  logic        request;
  logic        acknowledge_seen;
  logic        core_reset_seen_n;
  logic        core_in_reset;
  logic [1:0]  running_seen;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        local_access;
  logic [31:0] local_read_data;
  logic        local_error;

  logic        request_seen;
  logic        acknowledge;
  logic [31:0] core_response_data;
  logic        core_response_error;

  // bring status into the control clock
  spa_sync #(.WIDTH(2)) u_running_sync (
    .clk      (ctl_clk),
    .data_in  ({running_b, running_a}),
    .data_out (running_seen)
  );

  spa_sync u_core_reset_flag_sync (
    .clk      (ctl_clk),
    .data_in  (core_reset_n),
    .data_out (core_reset_seen_n)
  );

  assign core_in_reset = !core_reset_seen_n;

  // Drop the ready outputs at once with the reset pin, and keep them low
  // until the synchronized reset has let the bridge go, because a transfer
  // taken while the bridge is held in reset would never be answered.
  assign axil_awready = ctl_reset_pin_n && !ctl_reset && state == IDLE && !aw_held;
  assign axil_wready = ctl_reset_pin_n && !ctl_reset && state == IDLE && !w_held;
  assign axil_arready = ctl_reset_pin_n && !ctl_reset && state == IDLE && !aw_held && !w_held;

  assign aw_fire = axil_awvalid && axil_awready;
  assign w_fire = axil_wvalid && axil_wready;
  assign ar_fire = axil_arvalid && axil_arready;

  assign axil_bvalid = state == RESPOND && access_write;
  assign axil_rvalid = state == RESPOND && !access_write;
  assign axil_bresp = response_error ? RESP_SLVERR : RESP_OKAY;
  assign axil_rresp = response_error ? RESP_SLVERR : RESP_OKAY;
  assign axil_rdata = response_data;

  // hold write address and data
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      if (aw_fire) begin
        aw_held <= 1'b1;
      end else if (state == IDLE && aw_held && w_held) begin
        aw_held <= 1'b0;
      end

      if (w_fire) begin
        w_held <= 1'b1;
      end else if (state == IDLE && aw_held && w_held) begin
        w_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_fire) begin
      aw_address <= axil_awaddr[11:2];
    end

    if (w_fire) begin
      w_data <= axil_wdata;
      w_strobe <= axil_wstrb;
    end
  end

  // decode the control registers
  assign local_access = access_address[11:4] == 8'h00;

  always_comb begin
    local_read_data = 32'd0;
    local_error = 1'b0;
    case (access_address[3:2])
      2'd0: local_read_data = BLOCK_ID;
      2'd1: local_read_data = {31'd0, clock_select};
      2'd2: local_read_data = {29'd0, core_in_reset, running_seen};
      default: local_error = 1'b1;
    endcase
  end

  // load the access and step through it
  // A control reset leaves the held access alone: the core can see the
  // request for two more of its cycles, and back in IDLE the access is unused.
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      state <= IDLE;
      request <= 1'b0;
      response_data <= 32'd0;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (aw_held && w_held) begin
            access_write <= 1'b1;
            access_address <= aw_address;
            access_data <= w_data;
            access_strobe <= w_strobe;
            state <= DECODE;
          end else if (ar_fire) begin
            access_write <= 1'b0;
            access_address <= axil_araddr[11:2];
            state <= DECODE;
          end
        end

        DECODE: begin
          if (local_access) begin
            response_data <= (access_write || local_error) ? 32'd0 : local_read_data;
            response_error <= local_error;
            state <= RESPOND;
          end else begin
            state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (!core_in_reset && !acknowledge_seen) begin
            request <= 1'b1;
            state <= CORE_REQUEST;
          end
        end

        CORE_REQUEST: begin
          if (core_in_reset) begin
            response_data <= 32'd0;
            response_error <= 1'b1;
            request <= 1'b0;
            state <= CORE_RELEASE;
          end else if (acknowledge_seen) begin
            response_data <= access_write ? 32'd0 : core_response_data;
            response_error <= core_response_error;
            request <= 1'b0;
            state <= CORE_RELEASE;
          end
        end

        CORE_RELEASE: begin
          if (!acknowledge_seen) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready)) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep the select through a reset of either domain alone, so a control
  // reset in mode B does not move the core clock under traffic.
  always_ff @(posedge ctl_clk) begin
    if (select_reset) begin
      clock_select <= 1'b0;
    end else if (!ctl_reset && state == DECODE && local_access && access_write
                 && access_address[3:2] == 2'd1 && access_strobe[0]) begin
      clock_select <= access_data[0];
    end
  end

  // Address, data and response are held steady while the request or the
  // acknowledge is up, so only the two handshake bits need synchronizers.
  spa_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  spa_sync u_acknowledge_sync (
    .clk      (ctl_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // serve the request in the core
  assign reg_access = request_seen && !acknowledge && !rst;
  assign reg_write = access_write;
  assign reg_address = access_address;
  assign reg_write_data = access_data;
  assign reg_write_strobe = access_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (reg_access) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // The response has no reset, so a core reset that follows the
  // acknowledge cannot clear it before the control side samples it.
  always_ff @(posedge clk) begin
    if (reg_access) begin
      core_response_data <= reg_read_data;
      core_response_error <= reg_error;
    end
  end

endmodule
