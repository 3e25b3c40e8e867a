// Register port and its clock crossing

module mpa_reg_port (
  input  logic clk,
  input  logic reset,
  input  logic cfg_clk,
  input  logic cfg_reset,

  // Host side in cfg_clk
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Register access in clk
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  // The core stays blocked for this many edges after its reset, and then until it sees the
  // request low. A shorter hold lets a blocked pulse still crossing to cfg_clk make the host
  // side raise a performed request again.
  localparam logic [5:0] BLOCKED_HOLD_CYCLES = 6'd32;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_RETRY
  } host_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  host_state_t host_state;
  logic        request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        seen_acknowledge;
  logic        seen_blocked;
  logic        complete;

  core_state_t core_state;
  logic        seen_request;
  logic        blocked;
  logic [5:0]  blocked_count;
  logic        acknowledge;
  logic [31:0] read_data;

  // Synchronise the levels of each side
  mpa_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (seen_request)
  );

  mpa_sync u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (acknowledge),
    .q   (seen_acknowledge)
  );

  mpa_sync u_blocked_sync (
    .clk (cfg_clk),
    .d   (blocked),
    .q   (seen_blocked)
  );

  // Finish a transfer on a real acknowledge, also after a withdrawn request
  assign complete = (host_state == HOST_WAIT || host_state == HOST_RETRY) && seen_acknowledge;

  // Raise, withdraw and raise again the request
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      host_state <= HOST_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= complete;
      case (host_state)
        HOST_IDLE: begin
          if (reg_req && !reg_ack && !seen_acknowledge && !seen_blocked) begin
            host_state <= HOST_WAIT;
            request <= 1'b1;
          end
        end
        HOST_WAIT: begin
          if (seen_acknowledge) begin
            host_state <= HOST_IDLE;
            request <= 1'b0;
          end else if (seen_blocked) begin
            host_state <= HOST_RETRY;
            request <= 1'b0;
          end
        end
        HOST_RETRY: begin
          if (seen_acknowledge) begin
            host_state <= HOST_IDLE;
          end else if (!seen_blocked) begin
            host_state <= HOST_WAIT;
            request <= 1'b1;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // Hold the transfer for the core
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset && host_state == HOST_IDLE && reg_req) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // Return read data with the acknowledge
  always_ff @(posedge cfg_clk) begin
    if (complete) begin
      reg_rdata <= read_data;
    end
  end

  // Block the core after its reset until the request is seen low
  always_ff @(posedge clk) begin
    if (reset) begin
      blocked <= 1'b1;
      blocked_count <= BLOCKED_HOLD_CYCLES;
    end else if (blocked_count != '0) begin
      blocked_count <= blocked_count - 6'd1;
    end else if (!seen_request) begin
      blocked <= 1'b0;
    end
  end

  // Perform the transfer and acknowledge it
  always_ff @(posedge clk) begin
    if (reset) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (seen_request && !blocked) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!seen_request) begin
            core_state <= CORE_IDLE;
          end else if (access_done) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!seen_request) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // Take the held transfer into clk once the request is seen
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && seen_request && !blocked) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // Cancel a waiting command as soon as the request falls
  assign access_valid = core_state == CORE_ACCESS && seen_request;

  always_ff @(posedge clk) begin
    if (access_valid && access_done) begin
      read_data <= access_read_data;
    end
  end

endmodule
