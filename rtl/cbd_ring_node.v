// Register ring node. A request with a nonzero hop count leaves one cycle
// after it arrived with the count decreased, a response leaves unchanged, and
// a request with hop count 0 is taken. Once its seventh byte is in, the taken
// request is executed and answered with a seven-byte response; bytes that
// arrive in the meantime are dropped and flagged in RING_STATUS[0].
module cbd_ring_node (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,
    output wire        config_write,
    output wire [6:0]  config_address,
    output wire [31:0] config_write_data,
    input  wire [31:0] config_read_data,
    output wire        status_start,
    output wire        status_select,
    output wire        status_clear,
    input  wire        status_done,
    input  wire [31:0] status_result,
    input  wire        status_core_down,
    input  wire        core_down
);

    localparam RX_IDLE    = 2'd0;
    localparam RX_FORWARD = 2'd1;
    localparam RX_TAKE    = 2'd2;
    localparam RX_SKIP    = 2'd3;

    localparam PHASE_IDLE   = 3'd0;
    localparam PHASE_ACCESS = 3'd1;
    localparam PHASE_READ   = 3'd2;
    localparam PHASE_WAIT   = 3'd3;
    localparam PHASE_SEND   = 3'd4;

    localparam [31:0] BLOCK_ID = 32'h43424401;

    reg  [1:0]  rx_state;
    reg  [2:0]  rx_position;
    reg  [7:0]  request_control;
    reg  [31:0] request_data;
    reg  [2:0]  phase;
    reg  [2:0]  send_index;
    reg  [31:0] response_value;
    reg         response_core_down;
    reg         dropped;
    reg  [7:0]  response_byte;

    wire        busy;
    wire        byte_taken;
    wire        byte_dropped;
    wire        frame_head;
    wire        head_is_response;
    wire        head_is_ours;
    wire        forward;
    wire [7:0]  forward_data;
    wire        request_complete;

    wire [6:0]  address;
    wire        write;
    wire        is_id;
    wire        is_config;
    wire        is_core_status;
    wire        is_ring_status;
    wire        access_error;
    wire        ring_status_read;

    // Incoming bytes
    assign busy = phase != PHASE_IDLE;
    assign byte_taken = ring_in_valid & ~busy;
    assign byte_dropped = ring_in_valid & busy;
    assign frame_head = byte_taken & (rx_state == RX_IDLE);
    assign head_is_response = ring_in_data[7];
    assign head_is_ours = ~ring_in_data[7] & (ring_in_data[6:0] == 7'd0);
    assign forward = byte_taken & ((rx_state == RX_FORWARD) | (frame_head & ~head_is_ours));
    assign forward_data = (frame_head & ~head_is_response) ? ring_in_data - 8'd1 : ring_in_data;
    assign request_complete = byte_taken & (rx_state == RX_TAKE) & (rx_position == 3'd6);

    // Frame tracking
    // A frame that is still arriving when the ring reset ends is skipped to
    // its end, and so is the rest of a frame whose bytes we had to drop.
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            rx_state <= ring_in_valid ? RX_SKIP : RX_IDLE;
        end else if (!ring_in_valid) begin
            rx_state <= RX_IDLE;
        end else if (busy) begin
            rx_state <= RX_SKIP;
        end else begin
            case (rx_state)
                RX_IDLE: begin
                    rx_state <= head_is_ours ? RX_TAKE : RX_FORWARD;
                end
                RX_TAKE: begin
                    if (rx_position == 3'd6) begin
                        rx_state <= RX_SKIP;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always @(posedge ring_clk) begin
        if (frame_head) begin
            rx_position <= 3'd1;
        end else if (byte_taken & (rx_state == RX_TAKE)) begin
            rx_position <= rx_position + 3'd1;
        end
    end

    // Request bytes 1 to 5
    always @(posedge ring_clk) begin
        if (byte_taken & (rx_state == RX_TAKE)) begin
            case (rx_position)
                3'd1: request_control <= ring_in_data;
                3'd2: request_data[7:0] <= ring_in_data;
                3'd3: request_data[15:8] <= ring_in_data;
                3'd4: request_data[23:16] <= ring_in_data;
                3'd5: request_data[31:24] <= ring_in_data;
                default: begin
                end
            endcase
        end
    end

    // Decode
    assign address = request_control[6:0];
    assign write = request_control[7];
    assign is_id = address == 7'h00;
    assign is_config = (address >= 7'h01) & (address <= 7'h06);
    assign is_core_status = (address == 7'h10) | (address == 7'h11);
    assign is_ring_status = address == 7'h12;
    assign access_error = ~(is_id | is_config | is_core_status | is_ring_status) | (write & ~is_config);
    assign ring_status_read = (phase == PHASE_READ) & is_ring_status & ~write;

    // Execution
    // ACCESS writes a configuration register or starts a core status read,
    // READ takes the value after the access, SEND puts out the response.
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            phase <= PHASE_IDLE;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (request_complete) begin
                        phase <= PHASE_ACCESS;
                    end
                end
                PHASE_ACCESS: begin
                    phase <= is_core_status ? PHASE_WAIT : PHASE_READ;
                end
                PHASE_READ: begin
                    phase <= PHASE_SEND;
                end
                PHASE_WAIT: begin
                    if (status_done) begin
                        phase <= PHASE_SEND;
                    end
                end
                default: begin
                    if (send_index == 3'd6) begin
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    assign config_write = (phase == PHASE_ACCESS) & write & is_config;
    assign config_address = address;
    assign config_write_data = request_data;

    assign status_start = (phase == PHASE_ACCESS) & is_core_status;
    assign status_select = address[0];
    assign status_clear = ~write & (address == 7'h10);

    always @(posedge ring_clk) begin
        if (phase == PHASE_READ) begin
            response_core_down <= 1'b0;
            if (is_id) begin
                response_value <= BLOCK_ID;
            end else if (is_config) begin
                response_value <= config_read_data;
            end else if (is_ring_status) begin
                response_value <= {30'd0, core_down, dropped};
            end else begin
                response_value <= 32'd0;
            end
        end else if ((phase == PHASE_WAIT) & status_done) begin
            response_core_down <= status_core_down;
            response_value <= status_result;
        end
    end

    // Dropped byte, sticky until a RING_STATUS read
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            dropped <= 1'b0;
        end else if (byte_dropped) begin
            dropped <= 1'b1;
        end else if (ring_status_read) begin
            dropped <= 1'b0;
        end
    end

    // Response bytes
    always @(posedge ring_clk) begin
        if (phase != PHASE_SEND) begin
            send_index <= 3'd0;
        end else begin
            send_index <= send_index + 3'd1;
        end
    end

    always @(*) begin
        case (send_index)
            3'd0: response_byte = 8'h80;
            3'd1: response_byte = request_control;
            3'd2: response_byte = response_value[7:0];
            3'd3: response_byte = response_value[15:8];
            3'd4: response_byte = response_value[23:16];
            3'd5: response_byte = response_value[31:24];
            default: response_byte = {6'd0, access_error, response_core_down};
        endcase
    end

    // Outgoing bytes
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
        end else if (phase == PHASE_SEND) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= response_byte;
        end else if (forward) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= forward_data;
        end else begin
            ring_out_valid <= 1'b0;
        end
    end

endmodule
