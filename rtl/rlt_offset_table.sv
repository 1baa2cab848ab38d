// ============================================================================
// rlt_offset_table.sv : offset banks, lookup pipeline and write slot
// ============================================================================

module rlt_offset_table (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_ready,
    input  logic        core_ready,
    input  logic        init,
    input  logic [7:0]  init_row,

    input  logic        lookup_req_valid,
    output logic        lookup_req_ready,
    input  logic [9:0]  lookup_req_group,
    output logic        lookup_rsp_valid,
    input  logic        lookup_rsp_ready,
    output logic [63:0] lookup_rsp_offsets,

    input  logic        tbl_wr_valid,
    input  logic [9:0]  tbl_wr_group,
    input  logic [63:0] tbl_wr_entry,
    output logic        tbl_wr_pending
);

    localparam int QUEUE_DEPTH = 3;

    logic        accept;
    logic        respond;
    logic        output_free;

    logic        request_valid;
    logic [9:0]  request_group;
    logic        read_valid;
    logic [1:0]  read_bank;
    logic        capture_valid;
    logic [63:0] capture_data;

    logic [63:0] bank_rdata [4];
    logic [63:0] write_entry;
    logic [9:0]  write_group;
    logic [3:0]  write_age;
    logic        write_slot;
    logic        write_now;
    logic        write_next;

    logic [2:0]  outstanding;
    logic [2:0]  outstanding_next;

    logic [63:0] queue_data [QUEUE_DEPTH];
    logic [1:0]  queue_count;

    assign accept  = lookup_req_valid && lookup_req_ready;
    assign respond = lookup_rsp_valid && lookup_rsp_ready;

    assign output_free = !lookup_rsp_valid || lookup_rsp_ready;

    // ------------------------------------------------------------------------
    // Request and read stages
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
            read_valid    <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            request_valid <= accept;
            read_valid    <= request_valid;
            capture_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_group <= lookup_req_group;
        read_bank     <= request_group[1:0];
        capture_data  <= bank_rdata[read_bank];
    end

    // ------------------------------------------------------------------------
    // Offset banks
    // ------------------------------------------------------------------------

    // A read and the table write never share a cycle: the write takes the
    // cycle after lookup_req_ready was low, when no request is registered.
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic       bank_ce;
        logic       bank_we;
        logic [7:0] bank_addr;

        always_comb begin
            bank_we   = init || (write_now && write_group[1:0] == bank);
            bank_ce   = bank_we || (request_valid && request_group[1:0] == bank);
            bank_addr = request_group[9:2];
            if (init) begin
                bank_addr = init_row;
            end else if (write_now) begin
                bank_addr = write_group[9:2];
            end
        end

        rlt_sram_256x64 u_sram (
            .clk   (clk),
            .ce    (bank_ce),
            .we    (bank_we),
            .addr  (bank_addr),
            .wdata (init ? 64'd0 : write_entry),
            .rdata (bank_rdata[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Write slot
    // ------------------------------------------------------------------------

    // The slot is taken after an idle request cycle, or forced once the write
    // has waited 16 cycles.
    assign write_next = (tbl_wr_valid || tbl_wr_pending)
                     && (!lookup_req_valid || (tbl_wr_pending && write_age == 4'd15));

    always_ff @(posedge clk) begin
        if (rst) begin
            tbl_wr_pending <= 1'b0;
            write_slot     <= 1'b0;
            write_now      <= 1'b0;
            write_age      <= 4'd0;
        end else begin
            tbl_wr_pending <= (tbl_wr_valid || tbl_wr_pending) && !write_next;
            write_slot     <= write_next;
            write_now      <= write_slot;
            write_age      <= tbl_wr_pending ? write_age + 4'd1 : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (tbl_wr_valid) begin
            write_group <= tbl_wr_group;
            write_entry <= tbl_wr_entry;
        end
    end

    // ------------------------------------------------------------------------
    // Outstanding requests and request ready
    // ------------------------------------------------------------------------

    always_comb begin
        outstanding_next = outstanding;
        if (accept && !respond) begin
            outstanding_next = outstanding + 3'd1;
        end else if (respond && !accept) begin
            outstanding_next = outstanding - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || rst_ready) begin
            lookup_req_ready <= 1'b0;
        end else begin
            lookup_req_ready <= core_ready && !write_next && outstanding_next != 3'd4;
        end
    end

    // ------------------------------------------------------------------------
    // Response register and queue
    // ------------------------------------------------------------------------

    // The queue holds answers that found the response register full. Four
    // outstanding requests bound it to three entries.
    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_rsp_valid   <= 1'b0;
            lookup_rsp_offsets <= 64'd0;
            queue_count        <= 2'd0;
        end else if (output_free) begin
            if (queue_count != 2'd0) begin
                lookup_rsp_valid   <= 1'b1;
                lookup_rsp_offsets <= queue_data[0];
                queue_count        <= queue_count - 2'd1 + 2'(capture_valid);
            end else begin
                lookup_rsp_valid <= capture_valid;
                if (capture_valid) begin
                    lookup_rsp_offsets <= capture_data;
                end
            end
        end else begin
            queue_count <= queue_count + 2'(capture_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (output_free && queue_count != 2'd0) begin
            for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
                if (entry + 1 < QUEUE_DEPTH) begin
                    queue_data[entry] <= queue_data[entry + 1];
                end
                if (capture_valid && entry + 1 == int'(queue_count)) begin
                    queue_data[entry] <= capture_data;
                end
            end
        end else if (capture_valid && !output_free) begin
            queue_data[queue_count] <= capture_data;
        end
    end

endmodule
