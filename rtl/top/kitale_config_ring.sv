// ----------------------------------------------------------------------------
// kitale_config_ring.sv : configuration ring node and registers
// ----------------------------------------------------------------------------

module kitale_config_ring (
  input  logic        ring_clock,
  input  logic        reset_n,

  // ring
  input  logic [7:0]  ring_data_in,
  input  logic        ring_valid_in,
  output logic [7:0]  ring_data_out,
  output logic        ring_valid_out,

  // configuration registers
  output logic [3:0]  k0,
  output logic [3:0]  k1,
  output logic        gating_enable,
  output logic        config_write,

  // status copies
  input  logic        status_ready,
  input  logic        status_open,
  input  logic [7:0]  status_applied_k,
  input  logic [15:0] status_snapshots,
  input  logic [7:0]  status_readouts,
  input  logic [7:0]  status_framing_errors
);

  // Register map
  localparam logic [7:0] ADDRESS_ID             = 8'h00;
  localparam logic [7:0] ADDRESS_K0             = 8'h01;
  localparam logic [7:0] ADDRESS_K1             = 8'h02;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h10;
  localparam logic [7:0] ADDRESS_APPLIED_K      = 8'h11;
  localparam logic [7:0] ADDRESS_SNAPSHOTS_LOW  = 8'h12;
  localparam logic [7:0] ADDRESS_SNAPSHOTS_HIGH = 8'h13;
  localparam logic [7:0] ADDRESS_READOUTS       = 8'h14;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h15;

  localparam logic [7:0] BLOCK_ID    = 8'h4B;
  localparam logic [6:0] HOP_PASS    = 7'd127;
  localparam logic [3:0] K_MINIMUM   = 4'd4;
  localparam logic [3:0] K_MAXIMUM   = 4'd10;
  localparam logic [3:0] K_RESET     = 4'd8;

  logic [1:0] byte_index;
  logic       addressed;
  logic       write_packet;
  logic [7:0] address;
  logic [7:0] write_value;
  logic [6:0] hop;
  logic [7:0] read_value;
  logic       known_address;
  logic       read_only;
  logic       bad_access;
  logic       register_write;
  logic [3:0] k_written;
  logic [7:0] byte_out;

  // ==========================================================================
  // Register read and decode
  // ==========================================================================

  always_comb begin
    known_address = 1'b1;
    read_only     = 1'b1;
    read_value    = 8'h00;
    case (address)
      ADDRESS_ID:             read_value = BLOCK_ID;
      ADDRESS_K0: begin
        read_value = {4'd0, k0};
        read_only  = 1'b0;
      end
      ADDRESS_K1: begin
        read_value = {4'd0, k1};
        read_only  = 1'b0;
      end
      ADDRESS_CONTROL: begin
        read_value = {7'd0, gating_enable};
        read_only  = 1'b0;
      end
      ADDRESS_STATUS:         read_value = {6'd0, status_open, status_ready};
      ADDRESS_APPLIED_K:      read_value = status_applied_k;
      ADDRESS_SNAPSHOTS_LOW:  read_value = status_snapshots[7:0];
      ADDRESS_SNAPSHOTS_HIGH: read_value = status_snapshots[15:8];
      ADDRESS_READOUTS:       read_value = status_readouts;
      ADDRESS_FRAMING_ERRORS: read_value = status_framing_errors;
      default:                known_address = 1'b0;
    endcase
    bad_access = !known_address || (write_packet && read_only);
  end

  // Written k outside 4 to 10 takes the nearest limit
  always_comb begin
    if (write_value < {4'd0, K_MINIMUM})
      k_written = K_MINIMUM;
    else if (write_value > {4'd0, K_MAXIMUM})
      k_written = K_MAXIMUM;
    else
      k_written = write_value[3:0];
  end

  // ==========================================================================
  // Byte handling
  // ==========================================================================

  // Each byte leaves one cycle after it arrives, before a gap can show that
  // its packet is incomplete. Only the register write waits for byte 3.
  assign hop = ring_data_in[6:0];

  always_comb begin
    byte_out = ring_data_in;
    case (byte_index)
      2'd0: begin
        if (hop == 7'd0)
          byte_out = {ring_data_in[7], HOP_PASS};
        else if (hop != HOP_PASS)
          byte_out = {ring_data_in[7], hop - 7'd1};
      end
      2'd2: begin
        if (addressed && !write_packet)
          byte_out = read_value;
      end
      2'd3: begin
        if (addressed)
          byte_out = ring_data_in | {6'd0, bad_access, 1'b1};
      end
      default: byte_out = ring_data_in;
    endcase
  end

  assign register_write = ring_valid_in && byte_index == 2'd3 && addressed &&
                          write_packet && !bad_access;

  always_ff @(posedge ring_clock) begin
    if (!reset_n) begin
      byte_index     <= 2'd0;
      addressed      <= 1'b0;
      write_packet   <= 1'b0;
      address        <= 8'd0;
      write_value    <= 8'd0;
      ring_valid_out <= 1'b0;
      ring_data_out  <= 8'd0;
    end else begin
      ring_valid_out <= ring_valid_in;
      ring_data_out  <= byte_out;
      if (ring_valid_in) begin
        byte_index <= byte_index + 2'd1;
        if (byte_index == 2'd0) begin
          addressed    <= hop == 7'd0;
          write_packet <= ring_data_in[7];
        end
        if (byte_index == 2'd1)
          address <= ring_data_in;
        if (byte_index == 2'd2)
          write_value <= ring_data_in;
      end else begin
        byte_index <= 2'd0;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge ring_clock) begin
    if (!reset_n) begin
      k0            <= K_RESET;
      k1            <= K_RESET;
      gating_enable <= 1'b1;
      config_write  <= 1'b0;
    end else begin
      config_write <= register_write;
      if (register_write) begin
        case (address)
          ADDRESS_K0:      k0            <= k_written;
          ADDRESS_K1:      k1            <= k_written;
          ADDRESS_CONTROL: gating_enable <= write_value[0];
          default:         ;
        endcase
      end
    end
  end

endmodule
