// ============================================================================
// rlt_ring.sv : ring node, registers and interrupt
// ============================================================================

module rlt_ring #(
    parameter int         LANES        = 4,
    parameter logic [7:0] RING_NODE_ID = 8'h21
) (
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,
    output logic         irq,

    input  logic         core_ready,

    output logic         cmd_req,
    output logic [23:0]  cmd_word,
    input  logic         cmd_ack,
    output logic [3:0]   cfg_min_sweeps,
    output logic [4:0]   cfg_max_iter,
    output logic [15:0]  cfg_conv_threshold,
    output logic [21:0]  cfg_init_variance,
    output logic [127:0] cfg_init_mean,
    output logic [55:0]  cfg_nominal,
    output logic [319:0] cfg_slot_group,

    input  logic         mirror_req,
    output logic         mirror_ack,
    input  logic [175:0] mirror_counters,
    input  logic         mirror_config_valid,
    input  logic [1:0]   mirror_result
);

    localparam int LATENCY = 10;

    localparam logic [2:0] STATUS_OK          = 3'd0;
    localparam logic [2:0] STATUS_BUSY        = 3'd1;
    localparam logic [2:0] STATUS_CORE_DOWN   = 3'd2;
    localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd3;

    localparam logic [1:0] RESULT_DONE    = 2'd1;
    localparam logic [1:0] RESULT_REFUSED = 2'd2;

    localparam logic [7:0] ADDR_ID             = 8'h00;
    localparam logic [7:0] ADDR_CAPABILITY     = 8'h01;
    localparam logic [7:0] ADDR_STATUS         = 8'h02;
    localparam logic [7:0] ADDR_COMMAND        = 8'h03;
    localparam logic [7:0] ADDR_IRQ_STATUS     = 8'h04;
    localparam logic [7:0] ADDR_IRQ_ENABLE     = 8'h05;
    localparam logic [7:0] ADDR_IRQ_ACK        = 8'h06;
    localparam logic [7:0] ADDR_IRQ_CORRECTED  = 8'h07;
    localparam logic [7:0] ADDR_MIN_SWEEPS     = 8'h10;
    localparam logic [7:0] ADDR_MAX_ITER       = 8'h11;
    localparam logic [7:0] ADDR_CONV_THRESHOLD = 8'h12;
    localparam logic [7:0] ADDR_INIT_VARIANCE  = 8'h13;

    localparam logic [31:0] BLOCK_ID   = 32'h524C_5401;
    localparam logic [31:0] CAPABILITY = {8'd0, 8'd32, 8'd64, 4'd8, 4'(LANES)};

    typedef enum logic [1:0] {
        CMD_IDLE,
        CMD_START,
        CMD_REQUEST,
        CMD_RESULT
    } cmd_state_t;

    // ------------------------------------------------------------------------
    // Ring reset pipeline
    // ------------------------------------------------------------------------

    // Stage 1 drops the ring output and the command request, stage 2 holds
    // the input closed and stage 3 resets the configuration. The configuration
    // changes two cycles after the request falls, once the core has seen it.
    logic ring_rst_n_sync;
    logic rst_stage1;
    logic rst_stage2;
    logic rst_stage3;

    rlt_sync u_rst_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_rst_n_sync)
    );

    always_ff @(posedge ring_clk) begin
        rst_stage1 <= ~ring_rst_n_sync;
        rst_stage2 <= rst_stage1;
        rst_stage3 <= rst_stage2;
    end

    // ------------------------------------------------------------------------
    // Crossings from the core
    // ------------------------------------------------------------------------

    logic core_ready_sync;
    logic cmd_ack_sync;
    logic mirror_req_sync;

    rlt_sync u_core_ready_sync (
        .clk (ring_clk),
        .d   (core_ready),
        .q   (core_ready_sync)
    );

    rlt_sync u_cmd_ack_sync (
        .clk (ring_clk),
        .d   (cmd_ack),
        .q   (cmd_ack_sync)
    );

    rlt_sync u_mirror_req_sync (
        .clk (ring_clk),
        .d   (mirror_req),
        .q   (mirror_req_sync)
    );

    // ------------------------------------------------------------------------
    // Byte pipeline
    // ------------------------------------------------------------------------

    logic        stage_valid [1:LATENCY-1];
    logic [7:0]  stage_data  [1:LATENCY-1];
    logic [2:0]  patch_index;
    logic [2:0]  patch_status;
    logic        patch_read;
    logic [31:0] patch_data;

    always_ff @(posedge ring_clk) begin
        if (rst_stage1) begin
            for (int stage = 1; stage < LATENCY; stage++) begin
                stage_valid[stage] <= 1'b0;
                stage_data[stage]  <= 8'd0;
            end
        end else begin
            stage_valid[1] <= ring_in_valid && !rst_stage2;
            stage_data[1]  <= ring_in_data;
            for (int stage = 2; stage < LATENCY; stage++) begin
                stage_valid[stage] <= stage_valid[stage - 1];
                stage_data[stage]  <= stage_data[stage - 1];
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (rst_stage1) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= stage_valid[LATENCY-1];
            ring_out_data  <= stage_data[LATENCY-1];
            if (patch_index == 3'd1) begin
                ring_out_data <= {1'b1, patch_status, stage_data[LATENCY-1][3:0]};
            end else if (patch_read && patch_index >= 3'd3) begin
                ring_out_data <= patch_data[8 * (patch_index - 3'd3) +: 8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame capture
    // ------------------------------------------------------------------------

    logic [3:0]  run_length;
    logic [7:0]  frame_node;
    logic [1:0]  frame_op;
    logic        frame_acknowledged;
    logic [7:0]  frame_address;
    logic [23:0] frame_data;
    logic        frame_end;

    always_ff @(posedge ring_clk) begin
        if (rst_stage1) begin
            run_length <= 4'd0;
        end else if (!stage_valid[1]) begin
            run_length <= 4'd0;
        end else if (run_length != 4'd9) begin
            run_length <= run_length + 4'd1;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (stage_valid[1]) begin
            case (run_length)
                4'd0: begin
                    frame_node <= stage_data[1];
                end
                4'd1: begin
                    frame_op           <= stage_data[1][1:0];
                    frame_acknowledged <= stage_data[1][7];
                end
                4'd2: begin
                    frame_address <= stage_data[1];
                end
                4'd3: begin
                    frame_data[7:0] <= stage_data[1];
                end
                4'd4: begin
                    frame_data[15:8] <= stage_data[1];
                end
                4'd5: begin
                    frame_data[23:16] <= stage_data[1];
                end
                default: ;
            endcase
        end
    end

    assign frame_end = !stage_valid[1] && run_length == 4'd8;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [3:0]  min_sweeps;
    logic [4:0]  max_iter;
    logic [15:0] conv_threshold;
    logic [21:0] init_variance;
    logic [15:0] init_mean  [8];
    logic [7:0]  nominal    [7];
    logic [9:0]  slot_group [32];

    logic [3:0]  irq_enable;
    logic [3:0]  irq_status;
    logic        irq_refused;
    logic [15:0] irq_acked [3];
    logic        irq_corrected_pending;
    logic        irq_corrected_enable;
    logic [15:0] irq_corrected_acked;

    logic [15:0] counter_copy [11];
    logic        config_valid_copy;

    cmd_state_t  cmd_state;
    logic [1:0]  last_result;
    logic        mirror_fresh;
    logic        command_pending;
    logic        commit_pending;

    assign command_pending = cmd_state != CMD_IDLE;
    assign commit_pending  = command_pending && cmd_word[3:0] == 4'd1;

    // ------------------------------------------------------------------------
    // Frame execution
    // ------------------------------------------------------------------------

    logic        execute;
    logic        op_read;
    logic        op_write;
    logic        address_known;
    logic        address_read_only;
    logic        address_config;
    logic        address_counter;
    logic        address_command;
    logic        address_mean;
    logic        address_nominal;
    logic        address_group;
    logic        core_access;
    logic        busy_access;
    logic [31:0] read_value;
    logic [2:0]  status;
    logic        write_ok;
    logic [7:0]  address;

    assign address         = frame_address;
    assign address_mean    = address >= 8'h18 && address <= 8'h1F;
    assign address_nominal = address >= 8'h20 && address <= 8'h26;
    assign address_group   = address >= 8'h40 && address <= 8'h5F;
    assign op_read  = frame_op == 2'd1;
    assign op_write = frame_op == 2'd2;
    assign execute  = frame_end && frame_node == RING_NODE_ID && !frame_acknowledged
                   && (op_read || op_write);

    always_comb begin
        address_known     = 1'b1;
        address_read_only = 1'b0;
        address_config    = 1'b0;
        address_counter   = 1'b0;
        address_command   = 1'b0;
        read_value        = 32'd0;

        if (address_mean) begin
            address_config = 1'b1;
            read_value     = {16'd0, init_mean[address[2:0]]};
        end else if (address_nominal) begin
            address_config = 1'b1;
            read_value     = {24'd0, nominal[address[2:0]]};
        end else if (address_group) begin
            address_config = 1'b1;
            read_value     = {22'd0, slot_group[address[4:0]]};
        end else if (address >= 8'h80 && address <= 8'h8A) begin
            address_counter   = 1'b1;
            address_read_only = 1'b1;
            read_value        = {16'd0, counter_copy[address[3:0]]};
        end else begin
            case (address)
                ADDR_ID: begin
                    address_read_only = 1'b1;
                    read_value        = BLOCK_ID;
                end
                ADDR_CAPABILITY: begin
                    address_read_only = 1'b1;
                    read_value        = CAPABILITY;
                end
                ADDR_STATUS: begin
                    address_read_only = 1'b1;
                    read_value        = {26'd0, last_result, command_pending, commit_pending,
                                         config_valid_copy, core_ready_sync};
                end
                ADDR_COMMAND: begin
                    address_command = 1'b1;
                end
                ADDR_IRQ_STATUS: begin
                    address_read_only = 1'b1;
                    read_value        = {28'd0, irq_status};
                end
                ADDR_IRQ_ENABLE: begin
                    read_value = {28'd0, irq_enable};
                end
                ADDR_IRQ_ACK: ;
                ADDR_IRQ_CORRECTED: begin
                    read_value = {30'd0, irq_corrected_enable, irq_corrected_pending};
                end
                ADDR_MIN_SWEEPS: begin
                    address_config = 1'b1;
                    read_value     = {28'd0, min_sweeps};
                end
                ADDR_MAX_ITER: begin
                    address_config = 1'b1;
                    read_value     = {27'd0, max_iter};
                end
                ADDR_CONV_THRESHOLD: begin
                    address_config = 1'b1;
                    read_value     = {16'd0, conv_threshold};
                end
                ADDR_INIT_VARIANCE: begin
                    address_config = 1'b1;
                    read_value     = {10'd0, init_variance};
                end
                default: begin
                    address_known = 1'b0;
                end
            endcase
        end
    end

    assign core_access = (op_read && address_counter) || (op_write && address_command);
    assign busy_access = op_write && ((address_command && command_pending)
                                   || (address_config && commit_pending));

    always_comb begin
        status = STATUS_OK;
        if (!address_known || (op_write && address_read_only)) begin
            status = STATUS_BAD_ADDRESS;
        end else if (core_access && !core_ready_sync) begin
            status = STATUS_CORE_DOWN;
        end else if (busy_access) begin
            status = STATUS_BUSY;
        end
    end

    assign write_ok = execute && op_write && status == STATUS_OK;

    // The frame end is seen when byte 1 sits in stage 8. Status and read data
    // are registered then and patched into bytes 1 and 3 to 6 as they leave
    // stage 9, which keeps the pass-through latency at ten cycles.
    always_ff @(posedge ring_clk) begin
        if (rst_stage1) begin
            patch_index <= 3'd0;
            patch_read  <= 1'b0;
        end else if (execute) begin
            patch_index <= 3'd1;
            patch_read  <= op_read && status == STATUS_OK;
        end else if (patch_index == 3'd6) begin
            patch_index <= 3'd0;
        end else if (patch_index != 3'd0) begin
            patch_index <= patch_index + 3'd1;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (execute) begin
            patch_status <= status;
            patch_data   <= read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (rst_stage3) begin
            min_sweeps     <= 4'd1;
            max_iter       <= 5'd16;
            conv_threshold <= 16'h0040;
            init_variance  <= 22'h1000;
            for (int k = 0; k < 8; k++) begin
                init_mean[k] <= 16'((4 + 8 * k) * 1024);
            end
            for (int k = 0; k < 7; k++) begin
                nominal[k] <= 8'((8 + 8 * k) * 4);
            end
            for (int s = 0; s < 32; s++) begin
                slot_group[s] <= 10'(s);
            end
        end else if (write_ok && address_config) begin
            if (address == ADDR_MIN_SWEEPS) begin
                min_sweeps <= frame_data[3:0];
            end
            if (address == ADDR_MAX_ITER) begin
                max_iter <= frame_data[4:0];
            end
            if (address == ADDR_CONV_THRESHOLD) begin
                conv_threshold <= frame_data[15:0];
            end
            if (address == ADDR_INIT_VARIANCE) begin
                init_variance <= frame_data[21:0];
            end
            if (address_mean) begin
                init_mean[address[2:0]] <= frame_data[15:0];
            end
            if (address_nominal) begin
                nominal[address[2:0]] <= frame_data[7:0];
            end
            if (address_group) begin
                slot_group[address[4:0]] <= frame_data[9:0];
            end
        end
    end

    always_comb begin
        cfg_min_sweeps     = min_sweeps;
        cfg_max_iter       = max_iter;
        cfg_conv_threshold = conv_threshold;
        cfg_init_variance  = init_variance;
        for (int k = 0; k < 8; k++) begin
            cfg_init_mean[16 * k +: 16] = init_mean[k];
        end
        for (int k = 0; k < 7; k++) begin
            cfg_nominal[8 * k +: 8] = nominal[k];
        end
        for (int s = 0; s < 32; s++) begin
            cfg_slot_group[10 * s +: 10] = slot_group[s];
        end
    end

    // ------------------------------------------------------------------------
    // Command request
    // ------------------------------------------------------------------------

    // The command word belongs to the stage 3 group, so it stays stable while
    // the core may still see a request that stage 1 has dropped.
    always_ff @(posedge ring_clk) begin
        if (rst_stage3) begin
            cmd_word <= 24'd0;
        end else if (write_ok && address_command) begin
            cmd_word <= frame_data[23:0];
        end
    end

    always_ff @(posedge ring_clk) begin
        if (rst_stage1) begin
            cmd_state    <= CMD_IDLE;
            cmd_req      <= 1'b0;
            last_result  <= 2'd0;
            mirror_fresh <= 1'b0;
        end else begin
            case (cmd_state)
                CMD_IDLE: begin
                    if (write_ok && address_command) begin
                        if (frame_data[3:0] >= 4'd1 && frame_data[3:0] <= 4'd3) begin
                            cmd_state <= CMD_START;
                        end else begin
                            last_result <= RESULT_DONE;
                        end
                    end
                end

                CMD_START: begin
                    if (!cmd_ack_sync) begin
                        cmd_state <= CMD_REQUEST;
                        cmd_req   <= 1'b1;
                    end
                end

                CMD_REQUEST: begin
                    if (cmd_ack_sync) begin
                        cmd_state    <= CMD_RESULT;
                        cmd_req      <= 1'b0;
                        mirror_fresh <= 1'b0;
                    end
                end

                // The result is taken from the first mirror transfer that
                // starts after one has ended, since only that one was loaded
                // after the core raised its acknowledge.
                CMD_RESULT: begin
                    if (!mirror_req_sync && mirror_ack) begin
                        mirror_fresh <= 1'b1;
                    end
                    if (mirror_req_sync && !mirror_ack && mirror_fresh) begin
                        cmd_state   <= CMD_IDLE;
                        last_result <= mirror_result;
                    end
                end

                default: begin
                    cmd_state <= CMD_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Status mirror
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (rst_stage1) begin
            mirror_ack <= 1'b0;
        end else if (mirror_req_sync && !mirror_ack) begin
            mirror_ack <= 1'b1;
        end else if (!mirror_req_sync && mirror_ack) begin
            mirror_ack <= 1'b0;
        end
    end

    // Copies read zero while the core is down, because its counters and
    // snapshot are being cleared.
    always_ff @(posedge ring_clk) begin
        if (rst_stage1 || !core_ready_sync) begin
            config_valid_copy <= 1'b0;
            for (int index = 0; index < 11; index++) begin
                counter_copy[index] <= 16'd0;
            end
        end else if (mirror_req_sync && !mirror_ack) begin
            config_valid_copy <= mirror_config_valid;
            for (int index = 0; index < 11; index++) begin
                counter_copy[index] <= mirror_counters[16 * index +: 16];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    assign irq_status = {irq_refused,
                         counter_copy[9] != irq_acked[2],
                         counter_copy[7] != irq_acked[1],
                         counter_copy[5] != irq_acked[0]};

    always_ff @(posedge ring_clk) begin
        if (rst_stage1) begin
            irq_enable <= 4'd0;
        end else if (write_ok && address == ADDR_IRQ_ENABLE) begin
            irq_enable <= frame_data[3:0];
        end
    end

    always_ff @(posedge ring_clk) begin
        if (rst_stage1 || !core_ready_sync) begin
            for (int bit_index = 0; bit_index < 3; bit_index++) begin
                irq_acked[bit_index] <= 16'd0;
            end
        end else if (write_ok && address == ADDR_IRQ_ACK) begin
            if (frame_data[0]) begin
                irq_acked[0] <= counter_copy[5];
            end
            if (frame_data[1]) begin
                irq_acked[1] <= counter_copy[7];
            end
            if (frame_data[2]) begin
                irq_acked[2] <= counter_copy[9];
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (rst_stage1) begin
            irq_refused <= 1'b0;
        end else if (cmd_state == CMD_RESULT && mirror_req_sync && !mirror_ack && mirror_fresh
                     && mirror_result == RESULT_REFUSED) begin
            irq_refused <= 1'b1;
        end else if (write_ok && address == ADDR_IRQ_ACK && frame_data[3]) begin
            irq_refused <= 1'b0;
        end
    end

    // Corrected errors have a register of their own, so that IRQ_STATUS and
    // IRQ_ENABLE read as in release 1.0.
    assign irq_corrected_pending = counter_copy[6] != irq_corrected_acked;

    always_ff @(posedge ring_clk) begin
        if (rst_stage1) begin
            irq_corrected_enable <= 1'b0;
        end else if (write_ok && address == ADDR_IRQ_CORRECTED) begin
            irq_corrected_enable <= frame_data[1];
        end
    end

    always_ff @(posedge ring_clk) begin
        if (rst_stage1 || !core_ready_sync) begin
            irq_corrected_acked <= 16'd0;
        end else if (write_ok && address == ADDR_IRQ_CORRECTED && frame_data[2]) begin
            irq_corrected_acked <= counter_copy[6];
        end
    end

    always_ff @(posedge ring_clk) begin
        if (rst_stage1) begin
            irq <= 1'b0;
        end else begin
            irq <= (irq_status & irq_enable) != 4'd0
                || (irq_corrected_pending && irq_corrected_enable);
        end
    end

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Mirror hold check
    // ------------------------------------------------------------------------

    // The core's holding register must not move while this node can take a
    // copy, from the edge that raises mirror_req_sync with mirror_ack low to
    // the edge that copies. Each input is compared with its value at the edge
    // before. The flops are random until the first ring reset, so the check
    // starts there.
    logic         mirror_check_on;
    logic [175:0] held_counters;
    logic         held_config_valid;
    logic [1:0]   held_result;

    initial mirror_check_on = 1'b0;

    always @(posedge ring_clk) begin
        held_counters     <= mirror_counters;
        held_config_valid <= mirror_config_valid;
        held_result       <= mirror_result;
        if (rst_stage1) begin
            mirror_check_on <= 1'b1;
        end
        if (mirror_check_on && !rst_stage1 && mirror_req_sync && !mirror_ack
            && {mirror_counters, mirror_config_valid, mirror_result}
               !== {held_counters, held_config_valid, held_result}) begin
            $error("MIRROR HOLD: mirror inputs changed while the node can copy them, counters %h to %h, config_valid %b to %b, result %0d to %0d",
                   held_counters, mirror_counters, held_config_valid, mirror_config_valid,
                   held_result, mirror_result);
        end
    end
`endif

endmodule
