// ============================================================================
// rlt_hist_store.sv : histogram banks, SEC-DED update and fit read
// ============================================================================

module rlt_hist_store #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst,

    input  logic                init,
    input  logic [7:0]          init_row,

    input  logic                cmd_valid,
    output logic                cmd_ready,
    input  logic                cmd_clear,
    input  logic [4:0]          cmd_slot,
    input  logic [5:0]          cmd_bin,
    input  logic [23:0]         cmd_increment,
    input  logic                cmd_last,

    output logic                done_valid,
    output logic                done_clear,
    output logic [4:0]          done_slot,
    output logic                damage_valid,
    output logic [4:0]          damage_slot,
    output logic                cnt_err_corrected_upd,
    output logic                cnt_err_uncorrectable_upd,

    input  logic                inject_valid,
    input  logic [6:0]          inject_bit_a,
    input  logic [6:0]          inject_bit_b,
    input  logic                inject_two,

    input  logic                fit_rd_valid,
    input  logic [4:0]          fit_rd_slot,
    input  logic [5:0]          fit_rd_bin,
    output logic                fit_rd_data_valid,
    output logic [32*LANES-1:0] fit_rd_count,
    output logic                fit_rd_single,
    output logic                fit_rd_double
);

    localparam int BANKS    = 4;
    localparam int ROW_BITS = 78;

    logic [BANKS-1:0] bank_ce;
    logic [BANKS-1:0] bank_we;
    logic [7:0]       bank_addr  [BANKS];
    logic [127:0]     bank_wdata [BANKS];
    logic [127:0]     bank_rdata [BANKS];

    logic [BANKS-1:0] fit_use;
    logic [7:0]       fit_row;

    logic             head_valid;
    logic             head_clear;
    logic [4:0]       head_slot;
    logic [5:0]       head_bin;
    logic [23:0]      head_increment;
    logic             head_last;
    logic [1:0]       head_bank;
    logic [7:0]       head_row;
    logic             head_leave;

    logic             spare_valid;
    logic             spare_clear;
    logic [4:0]       spare_slot;
    logic [5:0]       spare_bin;
    logic [23:0]      spare_increment;
    logic             spare_last;
    logic             take;

    logic             read_valid;
    logic [1:0]       read_bank;
    logic [7:0]       read_row;
    logic             read_word;
    logic             read_fresh;
    logic [4:0]       read_slot;
    logic [23:0]      read_increment;
    logic             read_last;

    logic             raw_valid;
    logic [77:0]      raw_data;
    logic             raw_orphan;
    logic             raw_damage;
    logic [1:0]       raw_bank;
    logic [7:0]       raw_row;
    logic             raw_word;
    logic [4:0]       raw_slot;
    logic [23:0]      raw_increment;
    logic             raw_last;

    logic             fix_valid;
    logic [31:0]      fix_count;
    logic             fix_double;
    logic [38:0]      fix_other;
    logic [1:0]       fix_bank;
    logic [7:0]       fix_row;
    logic             fix_word;
    logic [4:0]       fix_slot;
    logic [23:0]      fix_increment;
    logic             fix_last;

    logic             write_valid;
    logic [31:0]      write_count;
    logic [38:0]      write_other;
    logic [1:0]       write_bank;
    logic [7:0]       write_row;
    logic             write_word;
    logic [4:0]       write_slot;
    logic             write_last;

    logic             write_go;
    logic             write_free;
    logic             fix_free;
    logic             fix_move;
    logic             raw_free;
    logic             raw_move;
    logic [2:0]       occupied;
    logic             room;
    logic             hazard;
    logic             issue;

    logic             clear_begin;
    logic             update_last;
    logic [31:0]      slot_swept;
    logic             head_fresh;

    logic             inject_armed;
    logic [6:0]       inject_a;
    logic [6:0]       inject_b;
    logic             inject_pair;
    logic [ROW_BITS-1:0] inject_mask;
    logic             inject_take;

    logic [38:0]      raw_fixed    [2];
    logic [1:0]       raw_single;
    logic [1:0]       raw_double;
    logic [6:0]       write_check;
    logic [38:0]      write_code;
    logic [ROW_BITS-1:0] write_data;
    logic [32:0]      fix_sum;


    logic             fit_issue_valid;
    logic [1:0]       fit_issue_bank;
    logic             fit_issue_word;
    logic             fit_word_valid;
    logic [38:0]      fit_word;
    logic             fit_fixed_valid;
    logic [31:0]      fit_fixed;
    logic             fit_fixed_single;
    logic             fit_fixed_double;
    logic [38:0]      fit_decoded;
    logic             fit_decoded_single;
    logic             fit_decoded_double;

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        rlt_sram_256x128 u_sram (
            .clk   (clk),
            .ce    (bank_ce[bank]),
            .we    (bank_we[bank]),
            .addr  (bank_addr[bank]),
            .wdata (bank_wdata[bank]),
            .rdata (bank_rdata[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Bank arbitration
    // ------------------------------------------------------------------------

    // Priority on a bank: initialization, fit read, row write of an update,
    // read of an update. A clear writes no row.
    assign fit_row   = {fit_rd_slot, fit_rd_bin[5:3]};
    assign head_bank = head_bin[1:0];
    assign head_row  = {head_slot, head_bin[5:3]};

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            fit_use[bank] = fit_rd_valid && fit_rd_bin[1:0] == 2'(bank);
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            if (init) begin
                bank_ce[bank]    = 1'b1;
                bank_we[bank]    = 1'b1;
                bank_addr[bank]  = init_row;
                bank_wdata[bank] = 128'd0;
            end else if (fit_use[bank]) begin
                bank_ce[bank]    = 1'b1;
                bank_we[bank]    = 1'b0;
                bank_addr[bank]  = fit_row;
                bank_wdata[bank] = 128'd0;
            end else if (write_valid && write_bank == 2'(bank)) begin
                bank_ce[bank]    = 1'b1;
                bank_we[bank]    = 1'b1;
                bank_addr[bank]  = write_row;
                bank_wdata[bank] = {50'd0, write_data};
            end else begin
                bank_ce[bank]    = issue && head_bank == 2'(bank);
                bank_we[bank]    = 1'b0;
                bank_addr[bank]  = head_row;
                bank_wdata[bank] = 128'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    // Flow control
    assign write_go   = write_valid && !fit_use[write_bank] && !init;
    assign write_free = !write_valid || write_go;
    assign fix_free   = !fix_valid || write_free;
    assign fix_move   = fix_valid && write_free;
    assign raw_free   = !raw_valid || fix_free;
    assign raw_move   = raw_valid && fix_free;

    // An update is read only while the stages behind the macro have room for
    // it, because the read data of the macro cannot be held.
    assign occupied = 3'(read_valid) + 3'(raw_valid) + 3'(fix_valid) + 3'(write_valid);
    assign room     = occupied <= 3'd2 || (occupied == 3'd3 && write_go);

    // A later update of a row waits until the earlier one has written it.
    assign hazard = (read_valid  && read_bank  == head_bank && read_row  == head_row)
                 || (raw_valid   && raw_bank   == head_bank && raw_row   == head_row)
                 || (fix_valid   && fix_bank   == head_bank && fix_row   == head_row)
                 || (write_valid && write_bank == head_bank && write_row == head_row);

    assign issue = head_valid && !head_clear && !init
                && !fit_use[head_bank]
                && !(write_valid && write_bank == head_bank)
                && !hazard
                && room;

    // A clear takes one cycle at the head. It waits only for a cycle in which
    // no update is reported done, since both use the done report.
    assign update_last = write_go && write_last;
    assign clear_begin = head_valid && head_clear && !init && !update_last;

    // Command buffer
    //
    // A spare entry behind the head keeps cmd_ready a plain register, so no
    // path runs from the bank arbitration back into the queue of rlt_hist.
    assign cmd_ready  = !spare_valid;
    assign take       = cmd_valid && cmd_ready;
    assign head_leave = issue || clear_begin;

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (!head_valid || head_leave) begin
                head_valid <= spare_valid || take;
            end
            spare_valid <= head_valid && !head_leave && (spare_valid || take);
        end
    end

    always_ff @(posedge clk) begin
        if (spare_valid && head_leave) begin
            head_clear     <= spare_clear;
            head_slot      <= spare_slot;
            head_bin       <= spare_bin;
            head_increment <= spare_increment;
            head_last      <= spare_last;
        end else if (take && (!head_valid || head_leave)) begin
            head_clear     <= cmd_clear;
            head_slot      <= cmd_slot;
            head_bin       <= cmd_bin;
            head_increment <= cmd_increment;
            head_last      <= cmd_last;
        end
    end

    always_ff @(posedge clk) begin
        if (take && head_valid && !head_leave) begin
            spare_clear     <= cmd_clear;
            spare_slot      <= cmd_slot;
            spare_bin       <= cmd_bin;
            spare_increment <= cmd_increment;
            spare_last      <= cmd_last;
        end
    end

    // ------------------------------------------------------------------------
    // Update pipeline
    // ------------------------------------------------------------------------

    // Read issue
    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            read_bank      <= head_bank;
            read_row       <= head_row;
            read_word      <= head_bin[2];
            read_fresh     <= head_fresh;
            read_slot      <= head_slot;
            read_increment <= head_increment;
            read_last      <= head_last;
        end
    end

    // Bank select
    always_ff @(posedge clk) begin
        if (rst) begin
            raw_valid <= 1'b0;
        end else if (raw_free) begin
            raw_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            raw_data      <= read_fresh ? 78'd0 : bank_rdata[read_bank][ROW_BITS-1:0];
            raw_bank      <= read_bank;
            raw_row       <= read_row;
            raw_word      <= read_word;
            raw_slot      <= read_slot;
            raw_increment <= read_increment;
            raw_last      <= read_last;
        end
    end

    // Correction of both words
    for (genvar word = 0; word < 2; word++) begin : g_update_dec
        rlt_secded_dec u_dec (
            .word      (raw_data[39*word +: 39]),
            .corrected (raw_fixed[word]),
            .single    (raw_single[word]),
            .double    (raw_double[word])
        );
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fix_valid <= 1'b0;
        end else if (fix_free) begin
            fix_valid <= raw_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (raw_move) begin
            fix_count     <= raw_fixed[raw_word][31:0];
            fix_double    <= raw_double[raw_word];
            fix_other     <= raw_fixed[!raw_word];
            fix_bank      <= raw_bank;
            fix_row       <= raw_row;
            fix_word      <= raw_word;
            fix_slot      <= raw_slot;
            fix_increment <= raw_increment;
            fix_last      <= raw_last;
        end
    end

    // Add and saturate. After a double error in the bin only the increment
    // is kept, since the stored count cannot be trusted.
    assign fix_sum = {1'b0, fix_count} + {9'd0, fix_increment};

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else if (write_free) begin
            write_valid <= fix_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (fix_move) begin
            if (fix_double) begin
                write_count <= {8'd0, fix_increment};
            end else if (fix_sum[32]) begin
                write_count <= 32'hFFFF_FFFF;
            end else begin
                write_count <= fix_sum[31:0];
            end
            write_other <= fix_other;
            write_bank  <= fix_bank;
            write_row   <= fix_row;
            write_word  <= fix_word;
            write_slot  <= fix_slot;
            write_last  <= fix_last;
        end
    end

    // Row write
    rlt_secded_enc u_write_enc (
        .data  (write_count),
        .check (write_check)
    );

    assign write_code = {write_check, write_count};

    always_comb begin
        if (write_word) begin
            write_data = {write_code, write_other};
        end else begin
            write_data = {write_other, write_code};
        end
        if (inject_take) begin
            write_data = write_data ^ inject_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Clear
    // ------------------------------------------------------------------------

    // A clear writes no row. A FILLING slot takes its steps in order from
    // step 0, so until it has taken step 63 after its last clear, an update
    // of an even bin (bin[2] = 0) is the first write of its row, and reads
    // the row as zero. The rows keep their old contents until then.
    assign head_fresh = !slot_swept[head_slot] && !head_bin[2];

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_swept <= '0;
        end else if (clear_begin) begin
            slot_swept[head_slot] <= 1'b0;
        end else if (issue && head_bin == 6'd63) begin
            slot_swept[head_slot] <= 1'b1;
        end
    end

    // Updates of the slot that are still in the pipeline when its clear is
    // taken belong to the cleared histogram. A double error that one of them
    // reads is counted, but must not mark the slot damaged after the clear.
    always_ff @(posedge clk) begin
        if (read_valid) begin
            raw_orphan <= clear_begin && read_row[7:3] == head_slot;
        end else if (clear_begin && raw_row[7:3] == head_slot) begin
            raw_orphan <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Error injection
    // ------------------------------------------------------------------------

    // An armed injection is taken by the next row write of an update.
    always_comb begin
        for (int position = 0; position < ROW_BITS; position++) begin
            inject_mask[position] = inject_a == 7'(position)
                                 || (inject_pair && inject_b == 7'(position));
        end
    end

    assign inject_take = inject_armed && write_go;

    always_ff @(posedge clk) begin
        if (rst) begin
            inject_armed <= 1'b0;
        end else if (inject_valid) begin
            inject_armed <= 1'b1;
        end else if (inject_take) begin
            inject_armed <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (inject_valid) begin
            inject_a    <= inject_bit_a;
            inject_b    <= inject_bit_b;
            inject_pair <= inject_two;
        end
    end

    // ------------------------------------------------------------------------
    // Reports to the histogram unit
    // ------------------------------------------------------------------------

    assign raw_damage = raw_move && raw_double[raw_word];

    always_ff @(posedge clk) begin
        if (rst) begin
            done_valid   <= 1'b0;
            done_clear   <= 1'b0;
            damage_valid <= 1'b0;
            cnt_err_uncorrectable_upd <= 1'b0;
        end else begin
            done_valid   <= update_last || clear_begin;
            done_clear   <= clear_begin;
            damage_valid <= raw_damage && !raw_orphan
                         && !(clear_begin && raw_slot == head_slot);
            cnt_err_uncorrectable_upd <= raw_damage;
        end
    end

    always_ff @(posedge clk) begin
        done_slot   <= clear_begin ? head_slot : write_slot;
        damage_slot <= raw_slot;
    end

    // Errors in the other word of the row are repaired but not counted, so
    // a double error is counted when its own bin is updated or fitted, and
    // not again for every write of its row.
    always_ff @(posedge clk) begin
        if (rst) begin
            cnt_err_corrected_upd <= 1'b0;
        end else begin
            cnt_err_corrected_upd <= raw_move && raw_single[raw_word];
        end
    end


    // ------------------------------------------------------------------------
    // Fit read
    // ------------------------------------------------------------------------

    // Valid pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            fit_issue_valid <= 1'b0;
            fit_word_valid  <= 1'b0;
            fit_fixed_valid <= 1'b0;
        end else begin
            fit_issue_valid <= fit_rd_valid;
            fit_word_valid  <= fit_issue_valid;
            fit_fixed_valid <= fit_word_valid;
        end
    end

    // Cycle n: the request addresses its bank
    always_ff @(posedge clk) begin
        fit_issue_bank <= fit_rd_bin[1:0];
        fit_issue_word <= fit_rd_bin[2];
    end

    // Cycle n+1: the macro output is selected and captured. The select is
    // kept to one bank and word mux because the macro output arrives late.
    always_ff @(posedge clk) begin
        if (fit_issue_valid) begin
            fit_word <= bank_rdata[fit_issue_bank][39*fit_issue_word +: 39];
        end
    end

    // Cycle n+2: correction
    rlt_secded_dec u_fit_dec (
        .word      (fit_word),
        .corrected (fit_decoded),
        .single    (fit_decoded_single),
        .double    (fit_decoded_double)
    );

    always_ff @(posedge clk) begin
        fit_fixed        <= fit_decoded[31:0];
        fit_fixed_single <= fit_decoded_single;
        fit_fixed_double <= fit_decoded_double;
    end

    // Cycle n+3: one copy of the count for each lane
    always_ff @(posedge clk) begin
        if (rst) begin
            fit_rd_data_valid <= 1'b0;
        end else begin
            fit_rd_data_valid <= fit_fixed_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            fit_rd_count[32*lane +: 32] <= fit_fixed;
        end
        fit_rd_single <= fit_fixed_valid && fit_fixed_single;
        fit_rd_double <= fit_fixed_valid && fit_fixed_double;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic [3:0] fit_history;

    always_ff @(posedge clk) begin
        if (rst) begin
            fit_history <= 4'd0;
        end else begin
            fit_history <= {fit_history[2:0], fit_rd_valid};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (fit_rd_data_valid == fit_history[3])
                else $error("fit read answered after other than four cycles");
            assert (!read_valid || raw_free)
                else $error("update read data lost behind a full pipeline");
        end
    end

endmodule
