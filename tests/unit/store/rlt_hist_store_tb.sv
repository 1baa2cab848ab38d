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

    // ------------------------------------------------------------------------
    // Store model
    // ------------------------------------------------------------------------

    typedef struct {
        bit          clear;
        int          slot;
        int          bank;
        int          row;
        logic [77:0] data;
        bit          last;
    } expected_write_t;

    typedef struct {
        int          cycle;
        int          slot;
        int          bin;
        bit          check;
        logic [31:0] count;
        bit          single;
        bit          double;
    } fit_request_t;

    typedef struct {
        bit clear;
        int slot;
    } expected_done_t;

    logic [77:0]     shadow [4][256];
    int              pending [32];
    expected_write_t write_queue [$];
    expected_done_t  done_queue [$];
    int              damage_queue [$];
    fit_request_t    fit_queue [$];

    bit              model_armed;
    logic [77:0]     model_mask;

    int cycle;
    int errors;
    int expected_corrected;
    int expected_uncorrectable;
    int seen_corrected;
    int seen_uncorrectable;
    int seen_damage;
    int latency_min;
    int latency_max;
    int fit_answers;
    int fit_checked;
    int writes_seen;
    int clear_progress [4];
    int last_write_cycle;
    int stall_cycles;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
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

    // Applies one accepted command to the model, in command order.
    function automatic void model_command(input bit clear, input int slot, input int bin,
                                          input int increment, input bit last);
        expected_write_t expected;
        if (clear) begin
            for (int bank = 0; bank < 4; bank++) begin
                for (int row = 0; row < 8; row++) begin
                    shadow[bank][slot * 8 + row] = '0;
                end
            end
            if (model_armed) begin
                shadow[0][slot * 8] = model_mask;
                model_armed = 1'b0;
            end
            expected.clear = 1'b1;
            expected.slot  = slot;
            expected.bank  = 0;
            expected.row   = slot * 8;
            expected.data  = shadow[0][slot * 8];
            expected.last  = 1'b0;
        end else begin
            int          bank;
            int          row;
            int          word;
            logic [38:0] fixed [2];
            logic        single [2];
            logic        double [2];
            logic [32:0] sum;
            logic [31:0] count;
            logic [38:0] code;
            logic [77:0] data;
            bank = bin % 4;
            row  = slot * 8 + bin / 8;
            word = (bin / 4) % 2;
            for (int half = 0; half < 2; half++) begin
                fixed[half] = decode(shadow[bank][row][39*half +: 39], single[half], double[half]);
            end
            expected_corrected     += int'(single[word]);
            expected_uncorrectable += int'(double[word]);
            if (double[word]) begin
                count = 32'(increment);
                damage_queue.push_back(slot);
            end else begin
                sum   = {1'b0, fixed[word][31:0]} + 33'(increment);
                count = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
            end
            code = encode(count);
            data = (word == 1) ? {code, fixed[0]} : {fixed[1], code};
            if (model_armed) begin
                data        = data ^ model_mask;
                model_armed = 1'b0;
            end
            shadow[bank][row] = data;
            expected.clear = 1'b0;
            expected.slot  = slot;
            expected.bank  = bank;
            expected.row   = row;
            expected.data  = data;
            expected.last  = last;
        end
        write_queue.push_back(expected);
        pending[slot]++;
    endfunction

    // ------------------------------------------------------------------------
    // Fit read generator
    // ------------------------------------------------------------------------

    // Modes: 0 none, 1 random, 2 one bin per cycle, 3 one bin every second
    // cycle, 4 every bin of every slot.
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

    always @(posedge clk) begin
        cycle++;

        if (!rst && !init) begin

            // Row writes in command order
            for (int bank = 0; bank < 4; bank++) begin
                if (write_seen[bank]) begin
                    int addr;
                    addr = int'(dut.bank_addr[bank]);
                    writes_seen++;
                    last_write_cycle = cycle;
                    if (write_queue.size() == 0) begin
                        fail($sformatf("unexpected write bank %0d row %0d", bank, addr));
                    end else if (!write_queue[0].clear) begin
                        if (write_queue[0].bank != bank || write_queue[0].row != addr
                                || write_data[bank] != {50'd0, write_queue[0].data}) begin
                            fail($sformatf("update write bank %0d row %0d data %h, expected bank %0d row %0d data %h",
                                           bank, addr, write_data[bank][77:0], write_queue[0].bank,
                                           write_queue[0].row, write_queue[0].data));
                        end
                        pending[write_queue[0].slot]--;
                        if (write_queue[0].last) begin
                            done_queue.push_back('{1'b0, write_queue[0].slot});
                        end
                        void'(write_queue.pop_front());
                    end else begin
                        logic [77:0] expected;
                        expected = (bank == 0 && clear_progress[0] == 0) ? write_queue[0].data : '0;
                        if (addr != write_queue[0].slot * 8 + clear_progress[bank]
                                || write_data[bank] != {50'd0, expected}) begin
                            fail($sformatf("clear write bank %0d row %0d data %h", bank, addr,
                                           write_data[bank][77:0]));
                        end
                        clear_progress[bank]++;
                    end
                end
            end

            if (write_queue.size() != 0 && write_queue[0].clear
                    && clear_progress[0] == 8 && clear_progress[1] == 8
                    && clear_progress[2] == 8 && clear_progress[3] == 8) begin
                pending[write_queue[0].slot]--;
                done_queue.push_back('{1'b1, write_queue[0].slot});
                void'(write_queue.pop_front());
                clear_progress = '{0, 0, 0, 0};
            end

            // Completion reports
            if (done_valid) begin
                if (done_queue.size() == 0) begin
                    fail("done without a written command");
                end else begin
                    if (done_queue[0].clear != done_clear || done_queue[0].slot != int'(done_slot)) begin
                        fail($sformatf("done clear %0d slot %0d, expected clear %0d slot %0d",
                                       done_clear, done_slot, done_queue[0].clear, done_queue[0].slot));
                    end
                    void'(done_queue.pop_front());
                end
            end

            if (damage_valid) begin
                seen_damage++;
                if (damage_queue.size() == 0) begin
                    fail("unexpected damage report");
                end else begin
                    if (damage_queue[0] != int'(damage_slot)) begin
                        fail($sformatf("damage slot %0d, expected %0d", damage_slot, damage_queue[0]));
                    end
                    void'(damage_queue.pop_front());
                end
            end

            seen_corrected     += int'(cnt_err_corrected_upd);
            seen_uncorrectable += int'(cnt_err_uncorrectable_upd);

            // Fit read answers
            if (fit_rd_data_valid) begin
                if (fit_queue.size() == 0) begin
                    fail("fit answer without request");
                end else begin
                    fit_request_t request;
                    int           latency;
                    request = fit_queue.pop_front();
                    latency = cycle - request.cycle;
                    latency_min = (latency < latency_min) ? latency : latency_min;
                    latency_max = (latency > latency_max) ? latency : latency_max;
                    fit_answers++;
                    for (int lane = 1; lane < LANES; lane++) begin
                        if (fit_rd_count[32*lane +: 32] != fit_rd_count[31:0]) begin
                            fail("lane copies differ");
                        end
                    end
                    if (request.check) begin
                        fit_checked++;
                        if (fit_rd_count[31:0] != request.count || fit_rd_single != request.single
                                || fit_rd_double != request.double) begin
                            fail($sformatf("fit read slot %0d bin %0d: %h s%0d d%0d, expected %h s%0d d%0d",
                                           request.slot, request.bin, fit_rd_count[31:0], fit_rd_single,
                                           fit_rd_double, request.count, request.single, request.double));
                        end
                    end
                end
            end

            // Fit read requests, checked when no command of the slot is open
            if (fit_rd_valid) begin
                fit_request_t request;
                logic         single;
                logic         double;
                logic [38:0]  word;
                request.cycle  = cycle;
                request.slot   = int'(fit_rd_slot);
                request.bin    = int'(fit_rd_bin);
                request.check  = pending[request.slot] == 0;
                word = shadow[request.bin % 4][request.slot * 8 + request.bin / 8][39*((request.bin / 4) % 2) +: 39];
                word = decode(word, single, double);
                request.count  = word[31:0];
                request.single = single;
                request.double = double;
                fit_queue.push_back(request);
            end

            if (cmd_valid && !cmd_ready) begin
                stall_cycles++;
            end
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
        model_command(clear, slot, bin, increment, last);
        cmd_valid <= 1'b0;
    endtask

    task automatic drain();
        int guard;
        guard = 0;
        while ((write_queue.size() != 0 || done_queue.size() != 0 || cmd_valid) && guard < 10000) begin
            tick();
            guard++;
        end
        tick(8);
        if (guard == 10000) begin
            fail("store did not drain");
        end
    endtask

    // Arms an injection on an idle store, so that it meets the next command.
    task automatic inject(input int bit_a, input int bit_b, input bit two);
        drain();
        inject_valid <= 1'b1;
        inject_bit_a <= 7'(bit_a);
        inject_bit_b <= 7'(bit_b);
        inject_two   <= two;
        tick();
        inject_valid <= 1'b0;
        model_armed  = 1'b1;
        model_mask   = mask_of(bit_a, bit_b, two);
    endtask

    task automatic compare_memory();
        logic [127:0] stored;
        for (int row = 0; row < 256; row++) begin
            for (int bank = 0; bank < 4; bank++) begin
                case (bank)
                    0: stored = dut.g_bank[0].u_sram.u_macro.mem[row];
                    1: stored = dut.g_bank[1].u_sram.u_macro.mem[row];
                    2: stored = dut.g_bank[2].u_sram.u_macro.mem[row];
                    default: stored = dut.g_bank[3].u_sram.u_macro.mem[row];
                endcase
                if (stored != {50'd0, shadow[bank][row]}) begin
                    fail($sformatf("memory bank %0d row %0d holds %h, expected %h",
                                   bank, row, stored[77:0], shadow[bank][row]));
                end
            end
        end
    endtask

    int start_cycle;
    int updates;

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
        for (int bank = 0; bank < 4; bank++) begin
            for (int row = 0; row < 256; row++) begin
                shadow[bank][row] = '0;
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
        fit_mode = 1;
        for (int i = 0; i < 3000; i++) begin
            send(1'b0, $urandom_range(31), $urandom_range(63), $urandom_range(32'hFF_FFFF));
        end
        drain();
        compare_memory();

        // Row hazards: slots 0 and 1, bins sharing rows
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

        // Injection on each kind of bit and word
        fit_mode = 0;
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
        inject(0, 1, 1'b1);
        send(1'b1, 9, 0, 0);
        drain();
        fit_mode = 4;
        fit_position = 5 * 64;
        tick(5 * 64);
        fit_mode = 0;
        send(1'b0, 8, 0, 2);
        send(1'b0, 8, 4, 2);
        send(1'b0, 9, 4, 2);
        send(1'b0, 9, 0, 2);
        drain();
        compare_memory();
        $display("INFO injection phase done, %0d corrected, %0d uncorrectable, %0d damage reports",
                 seen_corrected, seen_uncorrectable, seen_damage);

        // Random traffic with clears and injections, fit read modes mixed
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
        compare_memory();

        // Saturation
        fit_mode = 0;
        for (int i = 0; i < 300; i++) begin
            send(1'b0, 12, 33, 32'hFF_FFFF);
        end
        drain();
        compare_memory();

        // Throughput on one bank with fit reads of eight lanes
        fit_mode       = 2;
        fit_sweep_slot = 31;
        stall_cycles   = 0;
        start_cycle    = cycle;
        updates        = 256;
        for (int i = 0; i < updates; i++) begin
            send(1'b0, i % 16, 4 * ((i / 16) % 16), 1);
        end
        drain();
        $display("INFO same-bank updates with fit reads: %0.2f cycles per update",
                 real'(last_write_cycle - start_cycle) / real'(updates));
        if (last_write_cycle - start_cycle > 3 * updates) begin
            fail("same-bank update rate below one per three cycles");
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
        $display("INFO clear with fit reads of eight lanes: %0d cycles", last_write_cycle - start_cycle);
        fit_mode = 0;
        tick(8);
        compare_memory();

        // Results
        if (write_queue.size() != 0 || done_queue.size() != 0 || damage_queue.size() != 0) begin
            fail("expected writes or reports left over");
        end
        if (fit_queue.size() != 0) begin
            fail("fit requests without answer");
        end
        if (seen_corrected != expected_corrected) begin
            fail($sformatf("corrected count %0d, expected %0d", seen_corrected, expected_corrected));
        end
        if (seen_uncorrectable != expected_uncorrectable) begin
            fail($sformatf("uncorrectable count %0d, expected %0d", seen_uncorrectable, expected_uncorrectable));
        end
        if (expected_corrected == 0 || expected_uncorrectable == 0 || seen_damage == 0) begin
            fail("injection cases did not reach every error kind");
        end
        if (latency_min != latency_max) begin
            fail($sformatf("fit read latency varies from %0d to %0d", latency_min, latency_max));
        end

        $display("INFO %0d writes, %0d fit answers, %0d checked, %0d corrected, %0d uncorrectable",
                 writes_seen, fit_answers, fit_checked, seen_corrected, seen_uncorrectable);
        $display("FIT_READ_LATENCY %0d", latency_max);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
