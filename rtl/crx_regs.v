// AXI4-Lite slave and register file on cfg_clk.
// Address and data are accepted independently into holding registers, and
// the write lands at the edge of the later handshake. Reads return the value
// from before the address edge. Every writable register sits behind its own
// clock gates, one per byte lane, enabled by the write that selects it.
module crx_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [11:0]  axi_awaddr,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    input  wire [11:0]  axi_araddr,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [7:0]   route_en,
    output wire [15:0]  route_sid,
    output wire [63:0]  route_delay,
    output wire [4:0]   kp_shift,
    output wire [4:0]   ki_shift,
    output wire [511:0] gains,
    input  wire [7:0]   route_running,
    input  wire [7:0]   route_fault,
    input  wire [2:0]   lost
);

    localparam [31:0] BLOCK_ID = 32'h43525801;
    localparam [1:0]  OKAY     = 2'b00;
    localparam [1:0]  SLVERR   = 2'b10;

    // Write channel handshakes
    reg        awready_reg;
    reg        wready_reg;
    reg        bvalid_reg;
    reg  [1:0] bresp_reg;
    reg        aw_held;
    reg        w_held;
    reg  [9:0] aw_index_held;
    reg [15:0] w_data_held;
    reg  [1:0] w_strb_held;

    wire aw_take    = axi_awvalid & awready_reg;
    wire w_take     = axi_wvalid & wready_reg;
    wire aw_have    = aw_held | aw_take;
    wire w_have     = w_held | w_take;
    wire write_fire = aw_have & w_have;

    wire aw_held_next = aw_have & ~w_have;
    wire w_held_next  = w_have & ~aw_have;
    wire bvalid_next  = write_fire | (bvalid_reg & ~axi_bready);

    wire  [9:0] write_index = aw_held ? aw_index_held : axi_awaddr[11:2];
    wire [15:0] write_data  = w_held ? w_data_held : axi_wdata[15:0];
    wire  [1:0] write_strb  = w_held ? w_strb_held : axi_wstrb[1:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_held     <= 1'b0;
            w_held      <= 1'b0;
            bvalid_reg  <= 1'b0;
            awready_reg <= 1'b0;
            wready_reg  <= 1'b0;
        end else begin
            aw_held     <= aw_held_next;
            w_held      <= w_held_next;
            bvalid_reg  <= bvalid_next;
            awready_reg <= ~aw_held_next & ~bvalid_next;
            wready_reg  <= ~w_held_next & ~bvalid_next;
        end
    end

    always @(posedge clk) begin
        if (aw_take) begin
            aw_index_held <= axi_awaddr[11:2];
        end
        if (w_take) begin
            w_data_held <= axi_wdata[15:0];
            w_strb_held <= axi_wstrb[1:0];
        end
    end

    // Write decode
    wire write_control = write_fire & (write_index == 10'd1);
    wire write_loop    = write_fire & (write_index == 10'd2);
    wire write_event   = write_fire & (write_index == 10'd4);
    wire write_loss    = write_fire & (write_index == 10'd5);
    wire write_route   = write_fire & (write_index[9:3] == 7'd1);
    wire write_gain    = write_fire & (write_index[9:5] == 5'd2);
    wire write_mapped  = (write_index < 10'd6) | (write_index[9:3] == 7'd1) | (write_index[9:5] == 5'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bresp_reg <= OKAY;
        end else if (write_fire) begin
            bresp_reg <= write_mapped ? OKAY : SLVERR;
        end
    end

    // CONTROL and active stream IDs
    // An active stream ID is loaded only where the write raises its enable
    // bit, so a SID change while a route runs waits for the next enable.
    wire        control_clk;
    reg   [7:0] control;
    wire [15:0] active_sid;
    wire [15:0] route_sid_field;

    crx_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (write_control & write_strb[0]),
        .test_enable (test_enable),
        .gclk        (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 8'd0;
        end else begin
            control <= write_data[7:0];
        end
    end

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_active_sid
            localparam [31:0] SID_WORD = r % 4;
            localparam [1:0] RESET_SID = SID_WORD[1:0];
            reg  [1:0] active;
            wire       rising = write_data[r] & ~control[r];

            always @(posedge control_clk or negedge rst_n) begin
                if (!rst_n) begin
                    active <= RESET_SID;
                end else if (rising) begin
                    active <= route_sid_field[2*r+1:2*r];
                end
            end

            assign active_sid[2*r+1:2*r] = active;
        end
    endgenerate

    assign route_en  = control;
    assign route_sid = active_sid;

    // LOOP
    wire      kp_clk;
    wire      ki_clk;
    reg [4:0] kp;
    reg [4:0] ki;

    crx_clock_gate u_gate_kp (
        .clk         (clk),
        .enable      (write_loop & write_strb[0]),
        .test_enable (test_enable),
        .gclk        (kp_clk)
    );

    crx_clock_gate u_gate_ki (
        .clk         (clk),
        .enable      (write_loop & write_strb[1]),
        .test_enable (test_enable),
        .gclk        (ki_clk)
    );

    always @(posedge kp_clk or negedge rst_n) begin
        if (!rst_n) begin
            kp <= 5'd6;
        end else begin
            kp <= write_data[4:0];
        end
    end

    always @(posedge ki_clk or negedge rst_n) begin
        if (!rst_n) begin
            ki <= 5'd13;
        end else begin
            ki <= write_data[12:8];
        end
    end

    assign kp_shift = kp;
    assign ki_shift = ki;

    // ROUTE r
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_route
            localparam [31:0] SID_WORD = r % 4;
            localparam [1:0] RESET_SID = SID_WORD[1:0];
            localparam [2:0] INDEX     = r;
            wire       sid_clk;
            wire       delay_clk;
            reg  [1:0] sid;
            reg  [7:0] delay;
            wire       selected = write_route & (write_index[2:0] == INDEX);

            crx_clock_gate u_gate_sid (
                .clk         (clk),
                .enable      (selected & write_strb[0]),
                .test_enable (test_enable),
                .gclk        (sid_clk)
            );

            crx_clock_gate u_gate_delay (
                .clk         (clk),
                .enable      (selected & write_strb[1]),
                .test_enable (test_enable),
                .gclk        (delay_clk)
            );

            always @(posedge sid_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sid <= RESET_SID;
                end else begin
                    sid <= write_data[1:0];
                end
            end

            always @(posedge delay_clk or negedge rst_n) begin
                if (!rst_n) begin
                    delay <= 8'd128;
                end else begin
                    delay <= write_data[15:8];
                end
            end

            assign route_sid_field[2*r+1:2*r] = sid;
            assign route_delay[8*r+7:8*r]     = delay;
        end
    endgenerate

    // GAIN k r, stored at index 8k + r
    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_gain
            localparam [4:0] INDEX = i;
            wire      low_clk;
            wire      high_clk;
            reg [7:0] low;
            reg [7:0] high;
            wire      selected = write_gain & (write_index[4:0] == INDEX);

            crx_clock_gate u_gate_low (
                .clk         (clk),
                .enable      (selected & write_strb[0]),
                .test_enable (test_enable),
                .gclk        (low_clk)
            );

            crx_clock_gate u_gate_high (
                .clk         (clk),
                .enable      (selected & write_strb[1]),
                .test_enable (test_enable),
                .gclk        (high_clk)
            );

            always @(posedge low_clk or negedge rst_n) begin
                if (!rst_n) begin
                    low <= 8'd0;
                end else begin
                    low <= write_data[7:0];
                end
            end

            always @(posedge high_clk or negedge rst_n) begin
                if (!rst_n) begin
                    high <= 8'd0;
                end else begin
                    high <= write_data[15:8];
                end
            end

            assign gains[16*i+15:16*i] = {high, low};
        end
    endgenerate

    // Loss detect
    // The previous value resets to 1, so the lost state after reset is not
    // an event.
    reg  [2:0] lost_previous;
    wire [2:0] loss_rise = lost & ~lost_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_previous <= 3'b111;
        end else begin
            lost_previous <= lost;
        end
    end

    // EVENT
    // route_fault is a two-cycle core_clk pulse, so exactly one cfg edge
    // sees it.
    reg  [2:0] loss_event;
    reg  [7:0] fault_event;
    wire [2:0] loss_clear  = (write_event & write_strb[0]) ? write_data[2:0] : 3'd0;
    wire [7:0] fault_clear = (write_event & write_strb[1]) ? write_data[15:8] : 8'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loss_event  <= 3'd0;
            fault_event <= 8'd0;
        end else begin
            loss_event  <= loss_rise | (loss_event & ~loss_clear);
            fault_event <= route_fault | (fault_event & ~fault_clear);
        end
    end

    // LOSS_COUNT
    wire [23:0] loss_count;

    genvar j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : g_loss_count
            reg [7:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 8'd0;
                end else if (write_loss) begin
                    count <= {7'd0, loss_rise[j]};
                end else if (loss_rise[j] && count != 8'd255) begin
                    count <= count + 8'd1;
                end
            end

            assign loss_count[8*j+7:8*j] = count;
        end
    endgenerate

    // Read channel
    reg        arready_reg;
    reg        rvalid_reg;
    reg [31:0] rdata_reg;
    reg  [1:0] rresp_reg;

    wire ar_take     = axi_arvalid & arready_reg;
    wire rvalid_next = ar_take | (rvalid_reg & ~axi_rready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rvalid_reg  <= 1'b0;
            arready_reg <= 1'b0;
        end else begin
            rvalid_reg  <= rvalid_next;
            arready_reg <= ~rvalid_next;
        end
    end

    // Read select
    wire [9:0] read_index = axi_araddr[11:2];
    reg [31:0] read_value;
    reg        read_mapped;

    always @* begin
        read_value  = 32'd0;
        read_mapped = 1'b1;
        if (read_index[9:5] == 5'd2) begin
            read_value[15:0] = gains[{read_index[4:0], 4'd0} +: 16];
        end else if (read_index[9:3] == 7'd1) begin
            read_value[1:0]  = route_sid_field[{read_index[2:0], 1'b0} +: 2];
            read_value[15:8] = route_delay[{read_index[2:0], 3'd0} +: 8];
        end else begin
            case (read_index)
                10'd0: read_value = BLOCK_ID;
                10'd1: read_value[7:0] = control;
                10'd2: read_value = {19'd0, ki, 3'd0, kp};
                10'd3: read_value = {21'd0, lost, route_running};
                10'd4: read_value = {16'd0, fault_event, 5'd0, loss_event};
                10'd5: read_value = {8'd0, loss_count};
                default: read_mapped = 1'b0;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_reg <= 32'd0;
            rresp_reg <= OKAY;
        end else if (ar_take) begin
            rdata_reg <= read_value;
            rresp_reg <= read_mapped ? OKAY : SLVERR;
        end
    end

    // AXI outputs
    assign axi_awready = awready_reg;
    assign axi_wready  = wready_reg;
    assign axi_bvalid  = bvalid_reg;
    assign axi_bresp   = bresp_reg;
    assign axi_arready = arready_reg;
    assign axi_rvalid  = rvalid_reg;
    assign axi_rdata   = rdata_reg;
    assign axi_rresp   = rresp_reg;

endmodule
