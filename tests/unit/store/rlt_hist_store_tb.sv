// ============================================================================
// rlt_hist_store_tb.sv : unit testbench of the histogram store
// ============================================================================

module rlt_hist_store_tb;

    parameter int LANES = 4;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic                clk = 1'b0;
    logic                rst;
    logic                init;
    logic [7:0]          init_row;
    logic                cmd_valid;
    logic                cmd_ready;
    logic                cmd_clear;
    logic [4:0]          cmd_slot;
    logic [5:0]          cmd_bin;
    logic [23:0]         cmd_increment;
    logic                cmd_last;
    logic                done_valid;
    logic                done_clear;
    logic [4:0]          done_slot;
    logic                damage_valid;
    logic [4:0]          damage_slot;
    logic                cnt_err_corrected_upd;
    logic                cnt_err_uncorrectable_upd;
    logic                inject_valid;
    logic [6:0]          inject_bit_a;
    logic [6:0]          inject_bit_b;
    logic                inject_two;
    logic                fit_rd_valid;
    logic [4:0]          fit_rd_slot;
    logic [5:0]          fit_rd_bin;
    logic                fit_rd_data_valid;
    logic [32*LANES-1:0] fit_rd_count;
    logic                fit_rd_single;
    logic                fit_rd_double;

    always #0.5 clk = !clk;

    rlt_hist_store #(.LANES(LANES)) dut (.*);

    // ------------------------------------------------------------------------
    // Reference code
    // ------------------------------------------------------------------------

    logic [6:0] column [32];

    initial begin
        int index;
        index = 0;
        for (int value = 0; value < 128; value++) begin
            if ($countones(value) == 3 && index < 32) begin
                column[index] = 7'(value);
                index++;
            end
        end
    end

    function automatic logic [38:0] encode(input logic [31:0] data);
        logic [6:0] check;
        check = '0;
        for (int i = 0; i < 32; i++) begin
            if (data[i]) begin
                check = check ^ column[i];
            end
        end
        return {check, data};
    endfunction

    // Returns the corrected word, or the stored word after a double error.
    function automatic logic [38:0] decode(input logic [38:0] word,
                                           output logic single,
                                           output logic double);
        logic [6:0]  syndrome;
        logic [38:0] fixed;
        syndrome = word[38:32] ^ encode(word[31:0])[38:32];
        single   = 1'b0;
        double   = 1'b0;
        fixed    = word;
        if (syndrome != 7'd0) begin
            for (int i = 0; i < 32; i++) begin
                if (syndrome == column[i]) begin
                    fixed[i] = !fixed[i];
                    single   = 1'b1;
                end
            end
            for (int j = 0; j < 7; j++) begin
                if (syndrome == 7'(1 << j)) begin
                    fixed[32 + j] = !fixed[32 + j];
                    single        = 1'b1;
                end
            end
            double = !single;
        end
        return fixed;
    endfunction

    // Row written by an update of one bin over the stored row.
    function automatic logic [77:0] updated_row(input logic [77:0] stored, input int bin,
                                                input int increment, output logic single,
                                                output logic double);
        int          word;
        logic [38:0] fixed [2];
        logic        word_single [2];
        logic        word_double [2];
        logic [32:0] sum;
        logic [31:0] count;
        logic [38:0] code;
        word = (bin / 4) % 2;
        for (int half = 0; half < 2; half++) begin
            fixed[half] = decode(stored[39*half +: 39], word_single[half], word_double[half]);
        end
        single = word_single[word];
        double = word_double[word];
        if (double) begin
            count = 32'(increment);
        end else begin
            sum   = {1'b0, fixed[word][31:0]} + 33'(increment);
            count = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
        code = encode(count);
        return (word == 1) ? {code, fixed[0]} : {fixed[1], code};
    endfunction

    // ------------------------------------------------------------------------
    // Store model
    // ------------------------------------------------------------------------

    // The model follows every command through the command buffer and the
    // four update stages (read, raw, fix, write) and judges the store in each
    // cycle. An update is read in the first cycle in which its bank has no fit
    // read and no row write, no earlier update of its row is unwritten and the
    // stages behind the macro have room. A clear is taken in the first cycle
    // at the head without an update report, and writes no row. Until a slot
    // has issued bin 63 after its last clear, an update of an even bin reads
    // its row as zero.

    typedef struct {
        bit          clear;
        int          slot;
        int          bin;
        int          bank;
        int          row;
        int          increment;
        bit          last;
        int          stage;
        bit          fresh;
        bit          single;
        bit          double;
        bit          orphan;
        bit          cleared;
        logic [77:0] data;
    } command_t;

    typedef struct {
        int          cycle;
        int          slot;
        int          bin;
        logic [31:0] count;
        bit          single;
        bit          double;
    } fit_request_t;

    typedef struct {
        int cycle;
        bit clear;
        int slot;
    } expected_done_t;

    localparam int READ  = 0;
    localparam int RAW   = 1;
    localparam int FIX   = 2;
    localparam int WRITE = 3;

    logic [77:0]    shadow    [4][256];
    logic [31:0]    histogram [32][64];
    bit             swept     [32];
    command_t       buffer [$];
    command_t       flight [$];
    int             head_since;

    expected_done_t done_queue [$];
    fit_request_t   fit_queue [$];

    bit             due_damage;
    int             due_damage_slot;
    bit             due_corrected;
    bit             due_uncorrectable;

    bit             armed;
    logic [77:0]    armed_mask;

    int             cycle;
    int             errors;
    int             check_errors [string];
    string          check_phase  [string];
    string          phase = "initialization";
    int             expected_corrected;
    int             expected_uncorrectable;
    int             seen_corrected;
    int             seen_uncorrectable;
    int             seen_damage;
    int             latency_min;
    int             latency_max;
    int             fit_answers;
    int             fit_checked;
    int             writes_seen;
    int             last_write_cycle;
    int             last_clear_cycle;
    int             clear_done_cycle;

    // case coverage
    int             clears_done;
    int             zero_reads;
    int             zero_over_stale;
    int             clears_beside;
    int             reads_after_clear;
    int             clears_own;
    int             stale_writes;
    int             report_collisions;
    int             orphan_doubles [3];
    int             damage_kept;
    int             inject_across_clear;
    int             inject_same_cycle;
    int             inject_stale_write;

    function automatic void fail(input string check, input string message);
        errors++;
        if (check_errors.exists(check)) begin
            check_errors[check]++;
        end else begin
            check_errors[check] = 1;
            check_phase[check]  = phase;
        end
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s: %s", cycle, check, message);
        end
    endfunction

    function automatic logic [77:0] mask_of(input int bit_a, input int bit_b, input bit two);
        logic [77:0] mask;
        mask = '0;
        if (bit_a < 78) begin
            mask[bit_a] = 1'b1;
        end
        if (two && bit_b < 78) begin
            mask[bit_b] = 1'b1;
        end
        return mask;
    endfunction

    function automatic logic [127:0] stored_row(input int bank, input int row);
        case (bank)
            0:       return dut.g_bank[0].u_sram.u_macro.mem[row];
            1:       return dut.g_bank[1].u_sram.u_macro.mem[row];
            2:       return dut.g_bank[2].u_sram.u_macro.mem[row];
            default: return dut.g_bank[3].u_sram.u_macro.mem[row];
        endcase
    endfunction

    // Command buffer, with the histogram of each slot kept in command order
    function automatic void take();
        command_t    command;
        logic [32:0] sum;
        command.clear     = cmd_clear;
        command.slot      = int'(cmd_slot);
        command.bin       = int'(cmd_bin);
        command.bank      = int'(cmd_bin[1:0]);
        command.row       = int'(cmd_slot) * 8 + int'(cmd_bin[5:3]);
        command.increment = int'(cmd_increment);
        command.last      = cmd_last;
        command.stage     = -1;
        command.fresh     = 1'b0;
        command.single    = 1'b0;
        command.double    = 1'b0;
        command.orphan    = 1'b0;
        command.cleared   = 1'b0;
        command.data      = '0;
        if (cmd_clear) begin
            for (int bin = 0; bin < 64; bin++) begin
                histogram[command.slot][bin] = '0;
            end
        end else begin
            sum = {1'b0, histogram[command.slot][command.bin]} + 33'(command.increment);
            histogram[command.slot][command.bin] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
        if (buffer.size() == 0) begin
            head_since = cycle + 1;
        end
        buffer.push_back(command);
    endfunction

    function automatic void leave();
        void'(buffer.pop_front());
        head_since = cycle + 1;
    endfunction

    // Update read on one bank
    function automatic void update_read(input int bank, input int row, input bit free);
        command_t    command;
        logic [77:0] stored;
        logic        single;
        logic        double;
        bit          hazard;
        if (buffer.size() == 0 || buffer[0].clear || head_since > cycle) begin
            fail("update read", $sformatf("read of bank %0d row %0d without an update at the head", bank, row));
            return;
        end
        command = buffer[0];
        if (command.bank != bank || command.row != row) begin
            fail("update read", $sformatf("read of bank %0d row %0d, expected bank %0d row %0d",
                                          bank, row, command.bank, command.row));
        end
        hazard = 1'b0;
        foreach (flight[i]) begin
            if (flight[i].bank == command.bank && flight[i].row == command.row) begin
                hazard = 1'b1;
            end
        end
        if (hazard) begin
            fail("row hazard", $sformatf("bank %0d row %0d read before the earlier update of it was written",
                                         command.bank, command.row));
        end else if (!free) begin
            fail("update read", $sformatf("bank %0d row %0d read in a cycle in which the update must wait",
                                          command.bank, command.row));
        end
        command.fresh = !swept[command.slot] && command.bin % 8 < 4;
        stored        = command.fresh ? 78'd0 : shadow[command.bank][command.row];
        if (command.fresh) begin
            zero_reads++;
            if (shadow[command.bank][command.row] != '0) begin
                zero_over_stale++;
            end
        end
        command.data   = updated_row(stored, command.bin, command.increment, single, double);
        command.single = single;
        command.double = double;
        expected_corrected     += int'(single);
        expected_uncorrectable += int'(double);
        if (command.bin == 63) begin
            swept[command.slot] = 1'b1;
        end
        if (last_clear_cycle == cycle - 1) begin
            reads_after_clear++;
        end
        flight.push_back(command);
        leave();
    endfunction

    // Row write of the oldest update. seen is low when the store wrote no row
    // of it in this cycle.
    function automatic void update_write(input command_t command, input bit seen, input logic [127:0] data);
        logic [77:0] expected;
        logic        single;
        logic        double;
        expected = updated_row(command.fresh ? 78'd0 : shadow[command.bank][command.row], command.bin,
                               command.increment, single, double);
        if (expected != command.data) begin
            fail("update write", $sformatf("bank %0d row %0d changed between the read and the write of an update",
                                           command.bank, command.row));
        end
        expected = command.data;
        if (armed) begin
            expected = expected ^ armed_mask;
            armed    = 1'b0;
            if (command.cleared) begin
                inject_stale_write++;
            end
        end
        if (!seen) begin
            fail("update write", $sformatf("no row write of bank %0d row %0d in a free cycle",
                                           command.bank, command.row));
        end else if (data != {50'd0, expected}) begin
            fail("update write", $sformatf("bank %0d row %0d data %h, expected %h",
                                           command.bank, command.row, data[77:0], expected));
        end
        shadow[command.bank][command.row] = expected;
        if (command.cleared) begin
            stale_writes++;
        end
        if (command.last) begin
            done_queue.push_back('{cycle + 1, 1'b0, command.slot});
        end
    endfunction

    // Clear taken at the head. Updates of its slot that are still before
    // the raw stage lose their damage report.
    function automatic void take_clear(input bit raw_move);
        command_t command;
        bit       own;
        bit       other;
        int       path;
        command = buffer[0];
        own     = 1'b0;
        other   = 1'b0;
        foreach (flight[i]) begin
            if (flight[i].slot != command.slot) begin
                other = 1'b1;
            end else begin
                own               = 1'b1;
                flight[i].cleared = 1'b1;
                if (flight[i].stage <= RAW) begin
                    flight[i].orphan = 1'b1;
                    if (flight[i].double) begin
                        path = (flight[i].stage == READ) ? 0 : (raw_move ? 1 : 2);
                        orphan_doubles[path]++;
                    end
                end else if (flight[i].double) begin
                    damage_kept++;
                end
            end
        end
        clears_done++;
        clears_own    += int'(own);
        clears_beside += int'(other);
        if (armed) begin
            inject_across_clear++;
        end
        if (inject_valid) begin
            inject_same_cycle++;
        end
        swept[command.slot] = 1'b0;
        last_clear_cycle    = cycle;
        done_queue.push_back('{cycle + 1, 1'b1, command.slot});
        leave();
    endfunction

    // Counts of one slot against its histogram, for slots filled in step
    // order since their last clear
    function automatic void check_histogram(input int slot, input int first, input int last);
        logic [38:0] word;
        logic        single;
        logic        double;
        int          bank;
        int          row;
        for (int bin = first; bin <= last; bin++) begin
            bank = bin % 4;
            row  = slot * 8 + bin / 8;
            word = stored_row(bank, row)[39*((bin / 4) % 2) +: 39];
            word = decode(word, single, double);
            if (double || word[31:0] != histogram[slot][bin]) begin
                fail("histogram", $sformatf("slot %0d bin %0d holds %h%s, expected %h", slot, bin, word[31:0],
                                            double ? " with a double error" : "", histogram[slot][bin]));
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Fit read generator
    // ------------------------------------------------------------------------

    // Modes: 0 none, 1 random, 2 one bin per cycle, 3 one bin every second
    // cycle, 4 every bin of every slot, 5 bin fit_position of the sweep slot
    // in every cycle.
    int fit_mode;
    int fit_sweep_slot;
    int fit_position;
    int fit_phase;

    always @(posedge clk) begin
        if (rst || init) begin
            fit_rd_valid <= 1'b0;
        end else begin
            case (fit_mode)
                1: begin
                    fit_rd_valid <= $urandom_range(1) == 1;
                    fit_rd_slot  <= 5'($urandom_range(31));
                    fit_rd_bin   <= 6'($urandom_range(63));
                end
                2: begin
                    fit_rd_valid <= 1'b1;
                    fit_rd_slot  <= 5'(fit_sweep_slot);
                    fit_rd_bin   <= 6'(fit_position);
                    fit_position <= (fit_position + 1) % 64;
                end
                3: begin
                    fit_phase    <= 1 - fit_phase;
                    fit_rd_valid <= fit_phase == 1;
                    fit_rd_slot  <= 5'(fit_sweep_slot);
                    fit_rd_bin   <= 6'(fit_position);
                    if (fit_phase == 1) begin
                        fit_position <= (fit_position + 1) % 64;
                    end
                end
                4: begin
                    fit_rd_valid <= 1'b1;
                    fit_rd_slot  <= 5'(fit_position / 64);
                    fit_rd_bin   <= 6'(fit_position % 64);
                    fit_position <= (fit_position + 1) % 2048;
                end
                5: begin
                    fit_rd_valid <= 1'b1;
                    fit_rd_slot  <= 5'(fit_sweep_slot);
                    fit_rd_bin   <= 6'(fit_position);
                end
                default: begin
                    fit_rd_valid <= 1'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    logic [127:0] write_data [4];
    logic [3:0]   write_seen;

    assign write_seen = dut.bank_ce & dut.bank_we;
    for (genvar bank = 0; bank < 4; bank++) begin : g_tap
        assign write_data[bank] = dut.bank_wdata[bank];
    end

    // Registered reports, due from the cycle before
    function automatic void check_reports();
        if (done_queue.size() != 0 && done_queue[0].cycle == cycle) begin
            if (!done_valid) begin
                fail("done report", $sformatf("no report, expected clear %0d slot %0d",
                                              done_queue[0].clear, done_queue[0].slot));
            end else if (done_queue[0].clear != done_clear || done_queue[0].slot != int'(done_slot)) begin
                fail("done report", $sformatf("done clear %0d slot %0d, expected clear %0d slot %0d",
                                              done_clear, done_slot, done_queue[0].clear, done_queue[0].slot));
            end else if (done_clear) begin
                clear_done_cycle = cycle;
            end
            void'(done_queue.pop_front());
        end else if (done_valid) begin
            fail("done report", $sformatf("done clear %0d slot %0d without a command taken or written",
                                          done_clear, done_slot));
        end

        if (damage_valid) begin
            seen_damage++;
        end
        if (damage_valid != due_damage) begin
            fail("damage report", due_damage ? $sformatf("no damage report for slot %0d", due_damage_slot)
                                             : $sformatf("damage report for slot %0d without a double error",
                                                         damage_slot));
        end else if (due_damage && int'(damage_slot) != due_damage_slot) begin
            fail("damage report", $sformatf("damage slot %0d, expected %0d", damage_slot, due_damage_slot));
        end

        seen_corrected     += int'(cnt_err_corrected_upd);
        seen_uncorrectable += int'(cnt_err_uncorrectable_upd);
        if (cnt_err_corrected_upd != due_corrected || cnt_err_uncorrectable_upd != due_uncorrectable) begin
            fail("error counts", $sformatf("pulses corrected %0d uncorrectable %0d, expected %0d %0d",
                                           cnt_err_corrected_upd, cnt_err_uncorrectable_upd,
                                           due_corrected, due_uncorrectable));
        end
    endfunction

    // Each call judges the cycle that ends at this edge.
    function automatic void monitor();
        int       stage_at [4];
        int       fit_bank;
        int       reads;
        int       write_bank;
        bit       write_go;
        bit       write_free;
        bit       fix_free;
        bit       raw_free;
        bit       fix_move;
        bit       raw_move;
        bit       update_last;
        bit       head_update;
        bit       free;
        command_t head;
        command_t moving;

        check_reports();

        if (cmd_ready != (buffer.size() < 2)) begin
            fail("command buffer", $sformatf("cmd_ready %0d with %0d commands held", cmd_ready, buffer.size()));
        end

        // stages at the start of the cycle
        stage_at = '{-1, -1, -1, -1};
        foreach (flight[i]) begin
            if (flight[i].stage >= READ) begin
                stage_at[flight[i].stage] = i;
            end
        end

        // Fit read request, answered from the rows as they stand
        fit_bank = -1;
        if (fit_rd_valid) begin
            fit_request_t request;
            logic [38:0]  word;
            logic         single;
            logic         double;
            int           row;
            fit_bank = int'(fit_rd_bin[1:0]);
            row      = int'(fit_rd_slot) * 8 + int'(fit_rd_bin[5:3]);
            if (!dut.bank_ce[fit_bank] || dut.bank_we[fit_bank] || int'(dut.bank_addr[fit_bank]) != row) begin
                fail("fit read", $sformatf("bank %0d does not read row %0d for the fit", fit_bank, row));
            end
            request.cycle  = cycle;
            request.slot   = int'(fit_rd_slot);
            request.bin    = int'(fit_rd_bin);
            word = shadow[fit_bank][row][39*((request.bin / 4) % 2) +: 39];
            word = decode(word, single, double);
            request.count  = word[31:0];
            request.single = single;
            request.double = double;
            fit_queue.push_back(request);
        end

        // flow through the stages
        write_go    = stage_at[WRITE] >= 0 && flight[stage_at[WRITE]].bank != fit_bank;
        write_free  = stage_at[WRITE] < 0 || write_go;
        fix_free    = stage_at[FIX] < 0 || write_free;
        raw_free    = stage_at[RAW] < 0 || fix_free;
        fix_move    = stage_at[FIX] >= 0 && write_free;
        raw_move    = stage_at[RAW] >= 0 && fix_free;
        update_last = write_go && flight[stage_at[WRITE]].last;

        // Update read
        head_update = buffer.size() != 0 && !buffer[0].clear && head_since <= cycle;
        free        = 1'b0;
        if (head_update) begin
            head = buffer[0];
            free = head.bank != fit_bank
                && !(stage_at[WRITE] >= 0 && flight[stage_at[WRITE]].bank == head.bank)
                && (flight.size() <= 2 || (flight.size() == 3 && write_go));
            foreach (flight[i]) begin
                if (flight[i].bank == head.bank && flight[i].row == head.row) begin
                    free = 1'b0;
                end
            end
        end
        reads = 0;
        for (int bank = 0; bank < 4; bank++) begin
            if (dut.bank_ce[bank] && !dut.bank_we[bank] && bank != fit_bank) begin
                reads++;
                update_read(bank, int'(dut.bank_addr[bank]), free);
            end
        end
        if (reads > 1) begin
            fail("update read", $sformatf("%0d update reads in one cycle", reads));
        end
        if (free && reads == 0) begin
            fail("update read", $sformatf("update of bank %0d row %0d not read in a free cycle",
                                          head.bank, head.row));
        end

        // Row writes. A clear writes none.
        write_bank = -1;
        if (write_go) begin
            write_bank = flight[0].bank;
            update_write(flight[0], write_seen[write_bank] && int'(dut.bank_addr[write_bank]) == flight[0].row,
                         write_data[write_bank]);
        end
        for (int bank = 0; bank < 4; bank++) begin
            if (write_seen[bank]) begin
                writes_seen++;
                last_write_cycle = cycle;
                if (bank != write_bank) begin
                    fail("row write", $sformatf("write of bank %0d row %0d with no update to write",
                                                bank, dut.bank_addr[bank]));
                end
            end
        end

        // Clear at the head, held for one cycle by an update report
        if (buffer.size() != 0 && buffer[0].clear && head_since <= cycle) begin
            if (update_last) begin
                report_collisions++;
            end else begin
                take_clear(raw_move);
            end
        end

        // Error reports of the update leaving the raw stage
        due_damage        = 1'b0;
        due_corrected     = 1'b0;
        due_uncorrectable = 1'b0;
        if (raw_move) begin
            moving            = flight[stage_at[RAW]];
            due_corrected     = moving.single;
            due_uncorrectable = moving.double;
            due_damage        = moving.double && !moving.orphan;
            due_damage_slot   = moving.slot;
        end

        // stage moves
        if (write_go) begin
            void'(flight.pop_front());
        end
        foreach (flight[i]) begin
            case (flight[i].stage)
                -1:  flight[i].stage = READ;
                READ: begin
                    if (raw_free) begin
                        flight[i].stage = RAW;
                    end else begin
                        fail("pipeline", "update read data met a full raw stage");
                    end
                end
                RAW: begin
                    if (raw_move) begin
                        flight[i].stage = FIX;
                    end
                end
                FIX: begin
                    if (fix_move) begin
                        flight[i].stage = WRITE;
                    end
                end
                default: ;
            endcase
        end

        if (cmd_valid && cmd_ready) begin
            take();
        end

        if (inject_valid) begin
            armed      = 1'b1;
            armed_mask = mask_of(int'(inject_bit_a), int'(inject_bit_b), inject_two);
        end

        // Fit read answers
        if (fit_rd_data_valid) begin
            if (fit_queue.size() == 0) begin
                fail("fit read", "fit answer without request");
            end else begin
                fit_request_t request;
                int           latency;
                request = fit_queue.pop_front();
                latency = cycle - request.cycle;
                latency_min = (latency < latency_min) ? latency : latency_min;
                latency_max = (latency > latency_max) ? latency : latency_max;
                fit_answers++;
                fit_checked++;
                for (int lane = 1; lane < LANES; lane++) begin
                    if (fit_rd_count[32*lane +: 32] != fit_rd_count[31:0]) begin
                        fail("fit read", "lane copies differ");
                    end
                end
                if (fit_rd_count[31:0] != request.count || fit_rd_single != request.single
                        || fit_rd_double != request.double) begin
                    fail("fit read", $sformatf("slot %0d bin %0d: %h s%0d d%0d, expected %h s%0d d%0d",
                                               request.slot, request.bin, fit_rd_count[31:0], fit_rd_single,
                                               fit_rd_double, request.count, request.single, request.double));
                end
            end
        end
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (!rst && !init) begin
            monitor();
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic tick(input int cycles = 1);
        repeat (cycles) begin
            @(posedge clk);
        end
    endtask

    // Presents one command and returns after the edge that takes it.
    task automatic send(input bit clear, input int slot, input int bin,
                        input int increment, input bit last = 1'b0);
        cmd_valid     <= 1'b1;
        cmd_clear     <= clear;
        cmd_slot      <= 5'(slot);
        cmd_bin       <= 6'(bin);
        cmd_increment <= 24'(increment);
        cmd_last      <= last;
        forever begin
            @(posedge clk);
            if (cmd_ready) begin
                break;
            end
        end
        cmd_valid <= 1'b0;
    endtask

    task automatic drain();
        int guard;
        guard = 0;
        while ((buffer.size() != 0 || flight.size() != 0 || done_queue.size() != 0 || cmd_valid)
                && guard < 10000) begin
            tick();
            guard++;
        end
        tick(8);
        if (guard == 10000) begin
            fail("drain", "store did not drain");
        end
    endtask

    task automatic arm(input int bit_a, input int bit_b, input bit two);
        inject_valid <= 1'b1;
        inject_bit_a <= 7'(bit_a);
        inject_bit_b <= 7'(bit_b);
        inject_two   <= two;
        tick();
        inject_valid <= 1'b0;
    endtask

    // Arms an injection on an idle store, so that it meets the next update.
    task automatic inject(input int bit_a, input int bit_b, input bit two);
        drain();
        arm(bit_a, bit_b, two);
    endtask

    // Spends an injection left armed on slot 31, so that none reaches the
    // next case.
    task automatic disarm();
        if (armed) begin
            send(1'b0, 31, 62, 0);
            drain();
        end
    endtask

    task automatic read_slot(input int slot);
        fit_mode     = 4;
        fit_position = slot * 64;
        tick(64);
        fit_mode = 0;
        tick(8);
    endtask

    task automatic compare_memory();
        logic [127:0] stored;
        for (int row = 0; row < 256; row++) begin
            for (int bank = 0; bank < 4; bank++) begin
                stored = stored_row(bank, row);
                if (stored != {50'd0, shadow[bank][row]}) begin
                    fail("memory", $sformatf("bank %0d row %0d holds %h, expected %h",
                                             bank, row, stored[77:0], shadow[bank][row]));
                end
            end
        end
    endtask

    function automatic void require_reached(input string what, input int first, input int last);
        if (last <= first) begin
            fail("case reached", $sformatf("%s never happened", what));
        end
    endfunction

    task automatic sweep_slot(input int slot, input int first, input int last, input int base);
        for (int bin = first; bin <= last; bin++) begin
            send(1'b0, slot, bin, base + bin);
        end
    endtask

    int start_cycle;
    int updates;
    int mark [4];

    initial begin
        rst           = 1'b1;
        init          = 1'b0;
        init_row      = 8'd0;
        cmd_valid     = 1'b0;
        cmd_clear     = 1'b0;
        cmd_slot      = 5'd0;
        cmd_bin       = 6'd0;
        cmd_increment = 24'd0;
        cmd_last      = 1'b0;
        inject_valid  = 1'b0;
        inject_bit_a  = 7'd0;
        inject_bit_b  = 7'd0;
        inject_two    = 1'b0;
        fit_mode      = 0;
        fit_position  = 0;
        fit_phase     = 0;
        latency_min   = 1000;
        latency_max   = 0;
        last_clear_cycle = -10;
        for (int bank = 0; bank < 4; bank++) begin
            for (int row = 0; row < 256; row++) begin
                shadow[bank][row] = '0;
            end
        end
        for (int slot = 0; slot < 32; slot++) begin
            swept[slot] = 1'b0;
            for (int bin = 0; bin < 64; bin++) begin
                histogram[slot][bin] = '0;
            end
        end

        // Initialization
        tick(8);
        rst  <= 1'b0;
        init <= 1'b1;
        for (int row = 0; row < 256; row++) begin
            init_row <= 8'(row);
            tick();
        end
        init <= 1'b0;
        tick(2);
        compare_memory();

        fit_mode     = 4;
        fit_position = 0;
        tick(2048);
        fit_mode = 0;
        tick(8);
        $display("INFO initialization and full read done, %0d reads checked", fit_checked);

        // Fill every slot, fit reads at random
        phase = "fill";
        fit_mode = 1;
        for (int i = 0; i < 3000; i++) begin
            send(1'b0, $urandom_range(31), $urandom_range(63), $urandom_range(32'hFF_FFFF));
        end
        drain();
        compare_memory();

        // Row hazards: slots 0 and 1, bins sharing rows. Bin 63 first, so
        // that the even bins read their rows.
        phase = "hazard";
        send(1'b0, 0, 63, 1);
        send(1'b0, 1, 63, 1);
        fit_mode       = 2;
        fit_sweep_slot = 20;
        for (int i = 0; i < 2000; i++) begin
            int bin;
            bin = 4 * $urandom_range(3) + $urandom_range(1);
            send(1'b0, $urandom_range(1), bin, $urandom_range(1000), $urandom_range(15) == 0);
        end
        drain();
        compare_memory();
        $display("INFO hazard phase done, %0d fit reads checked", fit_checked);

        // Injection on each kind of bit and word, then across the clears of
        // slots 8 and 9
        phase = "injection";
        fit_mode = 0;
        for (int slot = 5; slot < 10; slot++) begin
            send(1'b0, slot, 63, 0);
        end
        inject(5, 0, 1'b0);
        send(1'b0, 5, 0, 100);
        send(1'b0, 5, 0, 1);
        inject(49, 0, 1'b0);
        send(1'b0, 5, 1, 7);
        send(1'b0, 5, 5, 7);
        inject(35, 0, 1'b0);
        send(1'b0, 5, 2, 9);
        inject(74, 0, 1'b0);
        send(1'b0, 5, 3, 9);
        inject(3, 20, 1'b1);
        send(1'b0, 6, 8, 11);
        send(1'b0, 6, 8, 12);
        inject(40, 70, 1'b1);
        send(1'b0, 6, 2, 13);
        drain();
        fit_mode = 4;
        fit_position = 6 * 64;
        tick(64);
        fit_mode = 0;
        send(1'b0, 6, 2, 14);
        send(1'b0, 6, 6, 15, 1'b1);
        inject(7, 50, 1'b1);
        send(1'b0, 7, 16, 1);
        send(1'b0, 7, 20, 1);
        inject(33, 36, 1'b1);
        send(1'b0, 7, 9, 1);
        send(1'b0, 7, 9, 1);
        inject(12, 60, 1'b1);
        send(1'b1, 8, 0, 0);
        send(1'b0, 8, 0, 2);
        send(1'b0, 8, 4, 2);
        inject(0, 1, 1'b1);
        send(1'b1, 9, 0, 0);
        send(1'b0, 9, 4, 2);
        drain();
        fit_mode = 4;
        fit_position = 5 * 64;
        tick(5 * 64);
        fit_mode = 0;
        send(1'b0, 9, 0, 2);
        drain();
        compare_memory();
        $display("INFO injection phase done, %0d corrected, %0d uncorrectable, %0d damage reports",
                 seen_corrected, seen_uncorrectable, seen_damage);

        // Random traffic with clears and injections, fit read modes mixed
        phase = "random";
        for (int i = 0; i < 6000; i++) begin
            if (i % 500 == 0) begin
                fit_mode       = $urandom_range(3);
                fit_sweep_slot = $urandom_range(31);
            end
            if ($urandom_range(199) == 0) begin
                send(1'b1, $urandom_range(31), 0, 0);
            end else if ($urandom_range(299) == 0) begin
                inject($urandom_range(77), $urandom_range(77), 1'(($urandom_range(1))));
            end else begin
                send(1'b0, $urandom_range(31), $urandom_range(63), $urandom_range(4000),
                     $urandom_range(31) == 0);
            end
            if ($urandom_range(3) == 0) begin
                tick($urandom_range(3));
            end
        end
        drain();
        disarm();
        compare_memory();

        // Slot 10 swept twice, then cleared and refilled to lower rows and
        // swept once more. Every refill must read zeros where the rows above
        // keep the counts of the earlier sweeps.
        phase = "refill";
        mark[0] = fit_checked;
        mark[1] = zero_over_stale;
        fit_mode       = 3;
        fit_sweep_slot = 10;
        send(1'b1, 10, 0, 0);
        sweep_slot(10, 0, 63, 1000);
        drain();
        check_histogram(10, 0, 63);
        sweep_slot(10, 0, 63, 1);
        drain();
        check_histogram(10, 0, 63);
        send(1'b1, 10, 0, 0);
        sweep_slot(10, 0, 15, 20);
        drain();
        check_histogram(10, 0, 15);
        read_slot(10);
        send(1'b1, 10, 0, 0);
        sweep_slot(10, 0, 3, 5);
        drain();
        check_histogram(10, 0, 3);
        read_slot(10);
        send(1'b1, 10, 0, 0);
        sweep_slot(10, 0, 63, 9);
        drain();
        check_histogram(10, 0, 63);
        read_slot(10);
        send(1'b1, 10, 0, 0);
        drain();
        read_slot(10);
        compare_memory();
        if (fit_checked - mark[0] < 4 * 64) begin
            fail("case reached", "refilled slot not read by the fit");
        end
        require_reached("zero read over a row with stale counts", mark[1], zero_over_stale);
        $display("INFO refill done, %0d fit reads, %0d zero reads over stale rows",
                 fit_checked - mark[0], zero_over_stale - mark[1]);

        // Clears beside the updates of other slots
        phase = "overlap";
        mark[0] = clears_beside;
        mark[1] = reads_after_clear;
        fit_mode       = 3;
        fit_sweep_slot = 2;
        for (int i = 0; i < 600; i++) begin
            if (i % 12 == 0) begin
                send(1'b1, 24 + (i / 12) % 8, 0, 0);
            end else begin
                send(1'b0, 16 + $urandom_range(15), $urandom_range(63), $urandom_range(500),
                     $urandom_range(63) == 0);
            end
        end
        drain();
        compare_memory();
        require_reached("clear with updates of other slots in the pipeline", mark[0], clears_beside);
        require_reached("update read in the cycle after a clear", mark[1], reads_after_clear);
        $display("INFO clears beside other slots: %0d clears, %0d update reads in the next cycle",
                 clears_beside - mark[0], reads_after_clear - mark[1]);

        // Clears behind updates of their own slot, refilled at once
        phase = "own slot";
        mark[0] = clears_own;
        mark[1] = stale_writes;
        fit_mode  = 0;
        for (int i = 0; i < 16; i++) begin
            int slot;
            slot = 12 + i % 4;
            for (int bank = 0; bank < 4; bank++) begin
                send(1'b0, slot, 8 * $urandom_range(7) + bank, 7);
            end
            send(1'b1, slot, 0, 0);
            for (int bin = 0; bin < 3; bin++) begin
                send(1'b0, slot, bin, 11);
            end
            if (i == 8) begin
                fit_mode       = 2;
                fit_sweep_slot = 30;
            end
            tick($urandom_range(3));
        end
        drain();
        fit_mode = 0;
        compare_memory();
        for (int slot = 12; slot < 16; slot++) begin
            check_histogram(slot, 0, 2);
        end
        require_reached("clear with an update of its slot in the pipeline", mark[0], clears_own);
        require_reached("row write of an update after the clear of its slot", mark[1], stale_writes);
        $display("INFO clears behind their slot: %0d clears, %0d row writes after the clear",
                 clears_own - mark[0], stale_writes - mark[1]);

        // Double errors read by updates whose slot is cleared behind them.
        // Bin 5 of slot 26 holds a double error in its own word, and the
        // clear follows the update that reads it by 0 to 3 cycles. From round
        // 16 two updates of slot 28 go first, and fit reads of bank 0 hold
        // the row write of the first one for 4 cycles from a point that moves
        // by a cycle every 4 rounds, so that the update of slot 26 waits in
        // the raw stage.
        phase = "orphan";
        mark[0] = orphan_doubles[0];
        mark[1] = orphan_doubles[1];
        mark[2] = orphan_doubles[2];
        mark[3] = damage_kept;
        fit_mode       = 0;
        fit_sweep_slot = 30;
        fit_position   = 0;
        for (int round = 0; round < 40; round++) begin
            inject(41, 48, 1'b1);
            send(1'b0, 26, 5, 3);
            drain();
            fork
                begin
                    if (round >= 16) begin
                        send(1'b0, 28, 8, 1);
                        send(1'b0, 28, 17, 1);
                    end
                    send(1'b0, 26, 5, 4);
                    tick(round % 4);
                    send(1'b1, 26, 0, 0);
                end
                begin
                    if (round >= 16) begin
                        tick((round - 16) / 4);
                        fit_mode = 5;
                        tick(4);
                        fit_mode = 0;
                    end
                end
            join
            drain();
        end
        fit_mode = 0;
        compare_memory();
        require_reached("double error of an update cleared in the read stage", mark[0], orphan_doubles[0]);
        require_reached("double error of an update cleared leaving the raw stage", mark[1], orphan_doubles[1]);
        require_reached("double error of an update cleared held in the raw stage", mark[2], orphan_doubles[2]);
        require_reached("damage reported before the clear of its slot", mark[3], damage_kept);
        $display("INFO double errors of cleared updates: %0d read, %0d leaving raw, %0d held in raw, %0d reported",
                 orphan_doubles[0] - mark[0], orphan_doubles[1] - mark[1], orphan_doubles[2] - mark[2],
                 damage_kept - mark[3]);

        // Clear reaching the head in the cycle of an update report
        phase = "report";
        mark[0] = report_collisions;
        for (int rows = 0; rows < 8; rows++) begin
            for (int bank = 0; bank < 4; bank++) begin
                for (int delay = 0; delay < 6; delay++) begin
                    send(1'b0, 17, 8 * ((rows + 1) % 8) + (bank + 1) % 4, 1);
                    send(1'b0, 18, 8 * rows + bank, 1, 1'b1);
                    tick(delay);
                    send(1'b1, 9, 0, 0);
                    drain();
                end
            end
        end
        compare_memory();
        require_reached("clear held by an update report", mark[0], report_collisions);
        $display("INFO %0d clears held one cycle by an update report", report_collisions - mark[0]);

        // Injection armed around a clear whose slot has an update in flight.
        // The flip must land on the next update row write, that of the
        // cleared slot's update where it comes first. An update of slot 23
        // on bank 0 delays the refill in the second round.
        phase = "clear injection";
        mark[0] = inject_across_clear;
        mark[1] = inject_same_cycle;
        mark[2] = inject_stale_write;
        for (int round = 0; round < 2; round++) begin
            for (int offset = 0; offset < 12; offset++) begin
                send(1'b0, 21, 63, 1);
                drain();
                fork
                    begin
                        send(1'b0, 21, 0, 3);
                        send(1'b0, 22, 1, 3);
                        send(1'b1, 21, 0, 0);
                        send(1'b0, 22, 6, 3);
                        if (round == 1) begin
                            send(1'b0, 23, 0, 3);
                        end
                        send(1'b0, 21, 0, 3);
                        send(1'b0, 21, 4, 3);
                    end
                    begin
                        tick(offset);
                        arm(offset % 2 == 0 ? 2 + offset : 41 + offset, 0, 1'b0);
                    end
                join
                drain();
                disarm();
                check_histogram(21, 0, 0);
                check_histogram(21, 4, 4);
            end
        end
        compare_memory();
        require_reached("injection armed across a clear", mark[0], inject_across_clear);
        require_reached("injection armed in the cycle of a clear", mark[1], inject_same_cycle);
        require_reached("injection taken by an update written after the clear of its slot", mark[2],
                        inject_stale_write);
        $display("INFO injections around clears: %0d armed across, %0d in its cycle, %0d by a cleared update",
                 inject_across_clear - mark[0], inject_same_cycle - mark[1], inject_stale_write - mark[2]);

        // Saturation
        phase = "saturation";
        fit_mode = 0;
        send(1'b0, 12, 63, 0);
        for (int i = 0; i < 300; i++) begin
            send(1'b0, 12, 33, 32'hFF_FFFF);
        end
        drain();
        compare_memory();
        if (shadow[1][12 * 8 + 4][31:0] != 32'hFFFF_FFFF) begin
            fail("saturation", $sformatf("slot 12 bin 33 holds %h after 300 maximal increments",
                                         shadow[1][12 * 8 + 4][31:0]));
        end

        // Throughput on one bank with fit reads of eight lanes
        phase = "throughput";
        fit_mode       = 2;
        fit_sweep_slot = 31;
        start_cycle    = cycle;
        updates        = 256;
        for (int i = 0; i < updates; i++) begin
            send(1'b0, i % 16, 4 * ((i / 16) % 16), 1);
        end
        drain();
        $display("INFO same-bank updates with fit reads: %0.2f cycles per update",
                 real'(last_write_cycle - start_cycle) / real'(updates));
        if (last_write_cycle - start_cycle > 3 * updates) begin
            fail("throughput", "same-bank update rate below one per three cycles");
        end

        start_cycle = cycle;
        for (int i = 0; i < updates; i++) begin
            send(1'b0, 3, 17, 1);
        end
        drain();
        $display("INFO same-row updates: %0.2f cycles per update",
                 real'(last_write_cycle - start_cycle) / real'(updates));

        start_cycle = cycle;
        send(1'b1, 4, 0, 0);
        drain();
        $display("INFO clear with fit reads of eight lanes: answered %0d cycles after its handshake",
                 clear_done_cycle - start_cycle);
        fit_mode = 0;
        tick(8);
        compare_memory();

        // Results
        if (buffer.size() != 0 || flight.size() != 0 || done_queue.size() != 0) begin
            fail("drain", "expected writes or reports left over");
        end
        if (fit_queue.size() != 0) begin
            fail("fit read", "fit requests without answer");
        end
        if (seen_corrected != expected_corrected) begin
            fail("error counts", $sformatf("corrected count %0d, expected %0d", seen_corrected, expected_corrected));
        end
        if (seen_uncorrectable != expected_uncorrectable) begin
            fail("error counts", $sformatf("uncorrectable count %0d, expected %0d",
                                           seen_uncorrectable, expected_uncorrectable));
        end
        if (expected_corrected == 0 || expected_uncorrectable == 0 || seen_damage == 0) begin
            fail("case reached", "injection cases did not reach every error kind");
        end
        if (latency_min != latency_max) begin
            fail("fit read", $sformatf("fit read latency varies from %0d to %0d", latency_min, latency_max));
        end

        $display("INFO %0d writes, %0d fit answers, %0d checked, %0d corrected, %0d uncorrectable, %0d clears",
                 writes_seen, fit_answers, fit_checked, seen_corrected, seen_uncorrectable, clears_done);
        $display("INFO %0d updates read their row as zero", zero_reads);
        $display("FIT_READ_LATENCY %0d", latency_max);
        foreach (check_errors[check]) begin
            $display("INFO check %s failed %0d times, first in the %s phase", check, check_errors[check],
                     check_phase[check]);
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
