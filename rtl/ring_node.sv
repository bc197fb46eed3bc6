// Register ring node, with the configuration and status registers of the block.
module ring_node #(
  parameter int CHUNK_EVENTS = 8
) (
  input  logic         clk_ring,
  input  logic         ring_rst,
  input  logic         core_rst_ring,

  // RING
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // CONFIGURATION HANDSHAKE
  output logic         config_req,
  output logic [7:0]   config_hold_enable,
  output logic [15:0]  config_hold_allowance,
  output logic [3:0]   config_hold_credits,
  input  logic         config_ack,

  // SNAPSHOT HANDSHAKE
  output logic         snapshot_req,
  input  logic         snapshot_ack,
  input  logic         snapshot_cleared,
  input  logic [255:0] snapshot_singles,
  input  logic [255:0] snapshot_late,
  input  logic [255:0] snapshot_carried,
  input  logic [255:0] snapshot_dropped,
  input  logic [31:0]  snapshot_late_queue_drops,
  input  logic [31:0]  snapshot_frames_closed,
  input  logic [31:0]  snapshot_beats_out
);

  localparam logic [31:0] ID_VALUE        = {24'h48534D, 8'(CHUNK_EVENTS)};
  localparam logic [15:0] ALLOWANCE_LIMIT = 16'(15 * 512 * CHUNK_EVENTS - 1);

  // DEFAULTS
  localparam logic [7:0]  ENABLE_DEFAULT    = 8'hFF;
  localparam logic [15:0] ALLOWANCE_DEFAULT = 16'd0;
  localparam logic [3:0]  CREDITS_DEFAULT   = 4'd8;

  // ADDRESSES
  localparam logic [7:0] ADDRESS_ID               = 8'h00;
  localparam logic [7:0] ADDRESS_ENABLE           = 8'h01;
  localparam logic [7:0] ADDRESS_ALLOWANCE        = 8'h02;
  localparam logic [7:0] ADDRESS_CREDITS          = 8'h03;
  localparam logic [7:0] ADDRESS_SNAPSHOT         = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS           = 8'h05;
  localparam logic [4:0] GROUP_SINGLES            = 5'h02;   // 0x10 to 0x17
  localparam logic [4:0] GROUP_LATE               = 5'h03;   // 0x18 to 0x1F
  localparam logic [4:0] GROUP_CARRIED            = 5'h04;   // 0x20 to 0x27
  localparam logic [4:0] GROUP_DROPPED            = 5'h05;   // 0x28 to 0x2F
  localparam logic [7:0] ADDRESS_LATE_QUEUE_DROPS = 8'h30;
  localparam logic [7:0] ADDRESS_FRAMES_CLOSED    = 8'h31;
  localparam logic [7:0] ADDRESS_BEATS_OUT        = 8'h32;

  // OPERATIONS
  localparam logic [1:0] OPERATION_WRITE = 2'b01;
  localparam logic [1:0] OPERATION_READ  = 2'b10;
  localparam logic [1:0] OPERATION_DONE  = 2'b11;

  // INPUT REGISTER
  logic       input_valid;
  logic [7:0] input_data;
  logic [2:0] input_position;   // byte of the packet, 0 to 5
  logic [2:0] next_position;

  // A valid byte continues the packet unless the byte before it was invalid
  // or was the sixth.
  assign next_position = (input_valid && input_position != 3'd5) ? input_position + 3'd1 : 3'd0;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      input_valid    <= 1'b0;
      input_data     <= 8'd0;
      input_position <= 3'd0;
    end else begin
      input_valid    <= ring_in_valid;
      input_data     <= ring_in_data;
      input_position <= next_position;
    end
  end

  // PACKET DECODE
  logic [1:0] command_operation;
  logic [5:0] command_hops;
  logic       command_byte;
  logic       command_acts;
  logic       address_byte;
  logic       data_byte;
  logic       last_byte;

  assign command_operation = input_data[7:6];
  assign command_hops      = input_data[5:0];
  assign command_byte      = input_valid && input_position == 3'd0;
  assign address_byte      = input_valid && input_position == 3'd1;
  assign data_byte         = input_valid && input_position >= 3'd2;
  assign last_byte         = input_valid && input_position == 3'd5;
  assign command_acts      = command_hops == 6'd0
                           && (command_operation == OPERATION_READ || command_operation == OPERATION_WRITE);

  logic        acting_read;
  logic        acting_write;
  logic [7:0]  address;
  logic [15:0] write_data;   // data bytes 2 and 3, the only bits a register keeps

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      acting_read  <= 1'b0;
      acting_write <= 1'b0;
    end else if (command_byte) begin
      acting_read  <= command_acts && command_operation == OPERATION_READ;
      acting_write <= command_acts && command_operation == OPERATION_WRITE;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      address <= 8'd0;
    end else if (address_byte) begin
      address <= input_data;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      write_data <= 16'd0;
    end else if (input_valid && input_position == 3'd2) begin
      write_data[7:0] <= input_data;
    end else if (input_valid && input_position == 3'd3) begin
      write_data[15:8] <= input_data;
    end
  end

  // A write takes effect once its sixth byte has arrived.
  logic register_write;

  assign register_write = last_byte && acting_write;

  // CONFIGURATION REGISTERS
  logic [7:0]  enable;
  logic [15:0] allowance;
  logic [3:0]  credits;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      enable    <= ENABLE_DEFAULT;
      allowance <= ALLOWANCE_DEFAULT;
      credits   <= CREDITS_DEFAULT;
    end else if (register_write) begin
      case (address)
        ADDRESS_ENABLE: begin
          enable <= write_data[7:0];
        end
        ADDRESS_ALLOWANCE: begin
          allowance <= (write_data > ALLOWANCE_LIMIT) ? ALLOWANCE_LIMIT : write_data;
        end
        ADDRESS_CREDITS: begin
          credits <= (write_data[3:0] == 4'd0) ? 4'd1 : write_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION HANDSHAKE
  // A transfer starts as soon as the last one is acknowledged, so the
  // registers are copied to clk_core all the time.
  logic config_ack_sync;
  logic config_start;

  synchronizer u_config_ack_sync (
    .clk (clk_ring),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  assign config_start = config_ack_sync == config_req && !core_rst_ring;

  // The clk_core side takes no transfer while it sees the ring reset, which
  // it sees before this side does, so clearing the request here is safe.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      config_req            <= 1'b0;
      config_hold_enable    <= ENABLE_DEFAULT;
      config_hold_allowance <= ALLOWANCE_DEFAULT;
      config_hold_credits   <= CREDITS_DEFAULT;
    end else if (config_start) begin
      config_req            <= ~config_req;
      config_hold_enable    <= enable;
      config_hold_allowance <= allowance;
      config_hold_credits   <= credits;
    end
  end

  // SNAPSHOT HANDSHAKE
  logic snapshot_ack_sync;
  logic snapshot_busy;
  logic snapshot_start;

  synchronizer u_snapshot_ack_sync (
    .clk (clk_ring),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  assign snapshot_busy  = snapshot_ack_sync != snapshot_req;
  assign snapshot_start = register_write && address == ADDRESS_SNAPSHOT && !snapshot_busy && !core_rst_ring;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      snapshot_req <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_req <= ~snapshot_req;
    end
  end

  // STATUS CLEARED
  // Set from rst_n until the next snapshot is captured. It is synchronized
  // apart from the acknowledge, and either one blanks the status reads.
  logic status_cleared;

  synchronizer u_snapshot_cleared_sync (
    .clk (clk_ring),
    .d   (snapshot_cleared),
    .q   (status_cleared)
  );

  // READ MUX
  // The status registers belong to clk_core. They are taken only while no
  // snapshot is in progress and none has been captured since rst_n, when
  // they are stable.
  logic [2:0]  status_index;
  logic [31:0] status_value;
  logic [31:0] read_result;

  assign status_index = input_data[2:0];

  always_comb begin
    case (input_data[7:3])
      GROUP_SINGLES: begin
        status_value = snapshot_singles[32 * status_index +: 32];
      end
      GROUP_LATE: begin
        status_value = snapshot_late[32 * status_index +: 32];
      end
      GROUP_CARRIED: begin
        status_value = snapshot_carried[32 * status_index +: 32];
      end
      GROUP_DROPPED: begin
        status_value = snapshot_dropped[32 * status_index +: 32];
      end
      default: begin
        case (input_data)
          ADDRESS_LATE_QUEUE_DROPS: begin
            status_value = snapshot_late_queue_drops;
          end
          ADDRESS_FRAMES_CLOSED: begin
            status_value = snapshot_frames_closed;
          end
          ADDRESS_BEATS_OUT: begin
            status_value = snapshot_beats_out;
          end
          default: begin
            status_value = 32'd0;
          end
        endcase
      end
    endcase
  end

  always_comb begin
    case (input_data)
      ADDRESS_ID: begin
        read_result = ID_VALUE;
      end
      ADDRESS_ENABLE: begin
        read_result = {24'd0, enable};
      end
      ADDRESS_ALLOWANCE: begin
        read_result = {16'd0, allowance};
      end
      ADDRESS_CREDITS: begin
        read_result = {28'd0, credits};
      end
      ADDRESS_STATUS: begin
        read_result = {31'd0, snapshot_busy};
      end
      default: begin
        read_result = (snapshot_busy || status_cleared) ? 32'd0 : status_value;
      end
    endcase
  end

  // READ DATA
  // The value is taken with the address byte and leaves a byte at a time,
  // least significant first.
  logic [31:0] read_value;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      read_value <= 32'd0;
    end else if (address_byte && acting_read) begin
      read_value <= read_result;
    end else if (data_byte && acting_read) begin
      read_value <= {8'd0, read_value[31:8]};
    end
  end

  // OUTPUT REGISTER
  // The command byte leaves one cycle after it arrives, before the node can
  // know whether six bytes follow, so a short run gets the same command byte
  // as a whole packet. Only a whole packet changes a register.
  logic [7:0] forward_data;

  always_comb begin
    if (command_byte && command_acts) begin
      forward_data = {OPERATION_DONE, command_hops};
    end else if (command_byte && (command_operation == OPERATION_READ || command_operation == OPERATION_WRITE)) begin
      forward_data = {command_operation, command_hops - 6'd1};
    end else if (data_byte && acting_read) begin
      forward_data = read_value[7:0];
    end else begin
      forward_data = input_data;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= input_valid;
      ring_out_data  <= forward_data;
    end
  end

endmodule
