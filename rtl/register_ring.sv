module register_ring (
  input  logic        clock,
  input  logic        reset_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        legacy_active,
  output logic        clock_select,
  output logic        clock_select_next,

  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_data,
  output logic        trk_start,
  input  logic        trk_done,
  input  logic        trk_error,
  input  logic [15:0] trk_read_data,
  output logic        fmt_start,
  input  logic        fmt_done,
  input  logic        fmt_error,
  input  logic [15:0] fmt_read_data
);

  localparam logic [5:0]  NODE = 6'h05;
  localparam logic [1:0]  OP_WRITE = 2'b01;
  localparam logic [1:0]  OP_READ = 2'b10;
  localparam logic [1:0]  OP_RESPONSE = 2'b11;
  localparam logic [1:0]  OP_ERROR = 2'b00;
  localparam logic [15:0] IDENTITY = 16'hD516;

  typedef enum logic [1:0] {
    RECEIVE,
    ACCESS,
    SEND,
    DRAIN
  } state_t;

  // input port flops
  logic [7:0] in_data;
  logic       in_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_data <= 8'd0;
      in_valid <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_valid <= ring_in_valid;
    end
  end

  // packet buffer
  state_t           state;
  logic [4:0][7:0]  packet;
  logic [2:0]       position;
  logic             overrun;

  logic [1:0] op;
  logic [5:0] node;
  logic       complete;
  logic       request;

  assign op = packet[0][7:6];
  assign node = packet[0][5:0];
  assign complete = in_valid && state == RECEIVE && position == 3'd4;
  assign request = node == NODE && (op == OP_WRITE || op == OP_READ);

  assign request_write = op == OP_WRITE;
  assign request_address = {packet[1], packet[2]};
  assign request_data = {packet[3], packet[4]};

  // register decode
  logic [15:0] address;
  logic        in_trk;
  logic        in_fmt;
  logic [15:0] local_data;

  assign address = {packet[1], packet[2]};
  assign in_trk = (address >= 16'h0100 && address <= 16'h0102)
               || (address[15:10] == 6'b000100 && address[5:0] <= 6'd5);
  assign in_fmt = address == 16'h0200 || address == 16'h0201;

  always_comb begin
    case (address)
      16'h0000: local_data = IDENTITY;
      16'h0001: local_data = {14'd0, legacy_active, clock_select};
      16'h0002: local_data = {15'd0, overrun};
      default:  local_data = 16'd0;
    endcase
  end

  logic local_write;
  logic bridge_done;
  logic bridge_error;
  logic [15:0] bridge_data;

  assign local_write = complete && request && !in_trk && !in_fmt && op == OP_WRITE;
  assign bridge_done = trk_done || fmt_done;
  assign bridge_error = trk_done ? trk_error : fmt_error;
  assign bridge_data = trk_done ? trk_read_data : fmt_read_data;

  // node state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= RECEIVE;
      packet <= '0;
      position <= 3'd0;
      trk_start <= 1'b0;
      fmt_start <= 1'b0;
      ring_out_data <= 8'd0;
      ring_out_valid <= 1'b0;
    end else begin
      trk_start <= 1'b0;
      fmt_start <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;

      case (state)
        RECEIVE: begin
          if (in_valid && !complete) begin
            packet[position] <= in_data;
            position <= position + 3'd1;
          end

          if (complete && !request) begin
            packet[4] <= in_data;
            position <= 3'd1;
            ring_out_data <= packet[0];
            ring_out_valid <= 1'b1;
            state <= SEND;
          end else if (complete && (in_trk || in_fmt)) begin
            packet[4] <= in_data;
            trk_start <= in_trk;
            fmt_start <= in_fmt;
            state <= ACCESS;
          end else if (complete) begin
            packet[0] <= {OP_RESPONSE, NODE};
            position <= 3'd1;
            ring_out_data <= {OP_RESPONSE, NODE};
            ring_out_valid <= 1'b1;
            state <= SEND;
            if (op == OP_READ) begin
              packet[3] <= local_data[15:8];
              packet[4] <= local_data[7:0];
            end else begin
              packet[4] <= in_data;
            end
          end
        end

        ACCESS: begin
          if (bridge_done) begin
            packet[0] <= {bridge_error ? OP_ERROR : OP_RESPONSE, NODE};
            position <= 3'd1;
            ring_out_data <= {bridge_error ? OP_ERROR : OP_RESPONSE, NODE};
            ring_out_valid <= 1'b1;
            state <= SEND;
            if (bridge_error) begin
              packet[3] <= 8'd0;
              packet[4] <= 8'd0;
            end else if (op == OP_READ) begin
              packet[3] <= bridge_data[15:8];
              packet[4] <= bridge_data[7:0];
            end
          end
        end

        SEND: begin
          ring_out_data <= packet[position];
          ring_out_valid <= 1'b1;
          position <= position + 3'd1;
          if (position == 3'd4) begin
            state <= DRAIN;
          end
        end

        // Stay busy one more cycle, so that a byte which arrives before the
        // last output byte has been taken is discarded.
        DRAIN: begin
          position <= 3'd0;
          state <= RECEIVE;
        end

      endcase
    end
  end

  // ring registers
  assign clock_select_next = local_write && address == 16'h0001 ? in_data[0] : clock_select;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clock_select <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (local_write && address == 16'h0001) begin
        clock_select <= in_data[0];
      end

      if (local_write && address == 16'h0002) begin
        overrun <= 1'b0;
      end else if (in_valid && state != RECEIVE) begin
        overrun <= 1'b1;
      end
    end
  end

endmodule
