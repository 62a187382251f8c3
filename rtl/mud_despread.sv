// -----------------------------------------------------------------------------
// mud_despread.sv
// Pilot despreading and sums
// -----------------------------------------------------------------------------

module mud_despread (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         subframe_start,
    input  logic [3:0]   wk_sf,
    input  logic [6:0]   wk_first,
    input  logic [6:0]   wk_count,
    input  logic [8:0]   wk_nid0,
    input  logic [8:0]   wk_nid1,

    input  logic         beat_valid,
    // verilator lint_off UNUSEDSIGNAL
    // Subcarriers 0 and 4 of a group never hold a pilot
    input  logic [191:0] beat_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [1:0]   beat_pass,
    input  logic [3:0]   beat_symbol,
    input  logic [7:0]   beat_group,
    input  logic [1:0]   beat_antenna,
    input  logic         beat_half,
    output logic         pilot_symbol_ready,

    output logic         energy_valid,
    output logic [127:0] energy,

    input  logic [1:0]   free_hyp,
    input  logic         fit_req,
    input  logic [1:0]   fit_hyp,
    input  logic [7:0]   fit_addr,
    input  logic         res_req,
    input  logic         res_we,
    input  logic [7:0]   res_addr,
    input  logic [127:0] res_wdata,

    output logic [3:0]   pilot_ce,
    output logic [3:0]   pilot_we,
    output logic [31:0]  pilot_addr,
    output logic [511:0] pilot_wdata,
    input  logic [511:0] pilot_rdata
);

    // A bank holds one pilot word per hypothesis, four antenna slots of
    // 16-bit I (upper) and Q (lower), in the layout of the pilot SRAM word
    typedef logic [3:0][3:0][1:0][15:0] bank_t;

    // -------------------------------------------------------------------------
    // Subframe control
    // -------------------------------------------------------------------------

    logic       start_d;
    logic       active;
    logic       pilot_phase;
    logic [7:0] groups;
    logic [7:0] last_group;
    logic [8:0] symbol_gap;

    // Beat groups per symbol, and the Gold advance from the start of the last
    // group of one pilot symbol to the start of the next (660 bits apart), in
    // units of two bits
    always_ff @(posedge clk) begin
        groups     <= 8'(wk_count) + 8'((wk_count + 7'd1) >> 1);
        last_group <= groups - 8'd1;
        symbol_gap <= 9'd332 - {groups, 1'b0};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            start_d     <= 1'b0;
            active      <= 1'b0;
            pilot_phase <= 1'b0;
        end else begin
            start_d <= subframe_start;
            if (subframe_start) begin
                active      <= 1'b1;
                pilot_phase <= 1'b1;
            end else if (energy_valid) begin
                active      <= 1'b0;
                pilot_phase <= 1'b0;
            end
        end
    end

    logic gclk;

    mud_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (active),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // -------------------------------------------------------------------------
    // Beat position
    // -------------------------------------------------------------------------

    logic       pilot_beat;
    logic       group_end;
    logic       symbol_end;
    logic       last_symbol;
    logic       slot;
    logic       second;
    logic [1:0] phase;

    // phase is the group index modulo 3
    assign pilot_beat  = beat_valid && beat_pass == 2'd1;
    assign group_end   = pilot_beat && beat_antenna == 2'd3;
    assign symbol_end  = group_end && beat_group == last_group;
    assign last_symbol = beat_symbol == 4'd13;
    assign slot        = beat_symbol[3];
    assign second      = beat_symbol == 4'd6 || beat_symbol == 4'd13;

    always_ff @(posedge clk) begin
        if (rst || start_d || symbol_end) begin
            phase <= 2'd0;
        end else if (group_end) begin
            phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Gold generators and symbol alignment
    // -------------------------------------------------------------------------

    logic [8:0] align;
    logic       step2;
    logic       step4;
    logic       step32;
    logic       waiting;
    logic [1:0] drain;
    logic [3:0] gold0;
    logic [3:0] gold1;

    assign step32 = align >= 9'd16;
    assign step4  = (align >= 9'd2 && align < 9'd16) || (group_end && !symbol_end);
    assign step2  = align == 9'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            align <= 9'd0;
        end else if (start_d) begin
            align <= 9'(wk_first) + {1'b0, wk_first, 1'b0};
        end else if (symbol_end && !last_symbol) begin
            align <= symbol_gap;
        end else if (step32) begin
            align <= align - 9'd16;
        end else if (align >= 9'd2) begin
            align <= align - 9'd2;
        end else if (step2) begin
            align <= 9'd0;
        end
    end

    // The first beat of a symbol waits until the generators have jumped and
    // the banks have been written back and reloaded
    always_ff @(posedge clk) begin
        if (rst) begin
            waiting            <= 1'b0;
            drain              <= 2'd0;
            pilot_symbol_ready <= 1'b0;
        end else begin
            if (start_d || (symbol_end && !last_symbol)) begin
                waiting <= 1'b1;
            end else if (pilot_symbol_ready) begin
                waiting <= 1'b0;
            end
            if (symbol_end) begin
                drain <= 2'd3;
            end else if (drain != 2'd0) begin
                drain <= drain - 2'd1;
            end
            if (pilot_beat) begin
                pilot_symbol_ready <= 1'b0;
            end else if (waiting && !start_d && align == 9'd0 && drain == 2'd0) begin
                pilot_symbol_ready <= 1'b1;
            end
        end
    end

    // The generators have their own gate, so that they need no hold
    // multiplexer. It opens only for a load or a jump.
    logic gold_clock;

    mud_clock_gate u_gold_gate (
        .clk     (clk),
        .en      (active && (start_d || step32 || step4 || step2)),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (gold_clock)
    );

    mud_gold u_gold (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (gold_clock),
        .sf      (wk_sf),
        .nid0    (wk_nid0),
        .nid1    (wk_nid1),
        .load    (start_d),
        .step2   (step2),
        .step4   (step4),
        .step32  (step32),
        .bits0   (gold0),
        .bits1   (gold1)
    );

    // -------------------------------------------------------------------------
    // Despreading
    // -------------------------------------------------------------------------

    // Subcarriers 1, 6 and 11 of each PRB give two pilots in every group:
    // lanes 1 and 6, then 3 and 5, then 2 and 7 as the phase runs 0 to 2
    logic [23:0] lane_a;
    logic [23:0] lane_b;

    always_comb begin
        unique case (phase)
            2'd0: begin
                lane_a = beat_data[24 +: 24];
                lane_b = beat_data[144 +: 24];
            end
            2'd1: begin
                lane_a = beat_data[72 +: 24];
                lane_b = beat_data[120 +: 24];
            end
            default: begin
                lane_a = beat_data[48 +: 24];
                lane_b = beat_data[168 +: 24];
            end
        endcase
    end

    // With P = yI + yQ and D = yI - yQ, the despread value under any pair of
    // Gold bits is one of +-P and +-D for I and the other for Q, so the sums
    // are shared by both generators and the sign is carried alongside
    logic [13:0]     plus_a;
    logic [13:0]     minus_a;
    logic [13:0]     plus_b;
    logic [13:0]     minus_b;
    logic [1:0][3:0] gold_a;

    always_ff @(posedge gclk) begin
        plus_a  <= 14'($signed(lane_a[23:12])) + 14'($signed(lane_a[11:0]));
        minus_a <= 14'($signed(lane_a[23:12])) - 14'($signed(lane_a[11:0]));
        plus_b  <= 14'($signed(lane_b[23:12])) + 14'($signed(lane_b[11:0]));
        minus_b <= 14'($signed(lane_b[23:12])) - 14'($signed(lane_b[11:0]));
        gold_a  <= {gold1, gold0};
    end

    // -------------------------------------------------------------------------
    // Pipeline control
    // -------------------------------------------------------------------------

    logic       valid_a;
    logic       valid_b;
    logic       valid_c;
    logic       valid_d;
    logic       valid_e;
    logic       end_a;
    logic       end_b;
    logic       done_c;
    logic       done_d;
    logic       done_e;
    logic [1:0] phase_a;
    logic [1:0] phase_b;
    logic [1:0] phase_c;
    logic [5:0] pair_b;
    logic [1:0] antenna_a;
    logic [1:0] antenna_b;
    logic       slot_a;
    logic       slot_b;
    logic       second_a;
    logic       second_b;
    logic       second_c;
    logic       half_a;
    logic       half_b;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_a      <= 1'b0;
            valid_b      <= 1'b0;
            valid_c      <= 1'b0;
            valid_d      <= 1'b0;
            valid_e      <= 1'b0;
            end_a        <= 1'b0;
            end_b        <= 1'b0;
            done_c       <= 1'b0;
            done_d       <= 1'b0;
            done_e       <= 1'b0;
            energy_valid <= 1'b0;
        end else begin
            valid_a      <= pilot_beat;
            valid_b      <= valid_a;
            valid_c      <= valid_b;
            valid_d      <= valid_c && second_c && phase_c != 2'd0;
            valid_e      <= valid_d;
            end_a        <= symbol_end;
            end_b        <= end_a;
            done_c       <= end_b && slot_b && second_b;
            done_d       <= done_c;
            done_e       <= done_d;
            energy_valid <= done_e;
        end
    end

    always_ff @(posedge clk) begin
        phase_a   <= phase;
        antenna_a <= beat_antenna;
        slot_a    <= slot;
        second_a  <= second;
        half_a    <= beat_half;
        phase_b   <= phase_a;
        antenna_b <= antenna_a;
        slot_b    <= slot_a;
        second_b  <= second_a;
        half_b    <= half_a;
        phase_c   <= phase_b;
        second_c  <= second_b;
    end

    // The PRB pair is counted two cycles behind the beat, where the
    // write-back uses it
    always_ff @(posedge clk) begin
        if (rst || start_d || end_b) begin
            pair_b <= 6'd0;
        end else if (valid_b && antenna_b == 2'd3 && phase_b == 2'd2) begin
            pair_b <= pair_b + 6'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Pilot pairs
    // -------------------------------------------------------------------------

    // Port 7 takes the sum of the two pilots and port 8 their difference,
    // since the cover alternates along the pilots of a symbol. The middle
    // group splits its pilots between two PRBs, so each stays alone. Each
    // value is kept as a magnitude part and a sign, indexed
    // [generator][I = 1, Q = 0]. P and D stay within [-4096, 4095], so a
    // sum or difference of two of them fits in 14 bits.
    logic [1:0][1:0][13:0] sum_b;
    logic [1:0][1:0][13:0] difference_b;
    logic [1:0][1:0][13:0] alone_b;
    logic [1:0][1:0]       sign_a_b;
    logic [1:0][1:0]       sign_b_b;
    logic                  split;

    assign split = phase_a == 2'd1;

    always_ff @(posedge gclk) begin
        for (int g = 0; g < 2; g++) begin
            for (int c = 0; c < 2; c++) begin
                logic [13:0] part_a;
                logic [13:0] part_b;
                logic        sign_a;
                logic        sign_b;
                logic [14:0] total;
                logic [14:0] delta;
                part_a = (gold_a[g][0] == gold_a[g][1]) == c[0] ? plus_a : minus_a;
                part_b = (gold_a[g][2] == gold_a[g][3]) == c[0] ? plus_b : minus_b;
                sign_a = c[0] ? gold_a[g][0] : !gold_a[g][1];
                sign_b = c[0] ? gold_a[g][2] : !gold_a[g][3];
                total  = 15'($signed(part_a)) + (split ? 15'd0 : 15'($signed(part_b)));
                delta  = 15'($signed(part_a)) - (split ? 15'd0 : 15'($signed(part_b)));
                sum_b[g][c]        <= 14'(sign_a == sign_b ? total : delta);
                difference_b[g][c] <= 14'(sign_a == sign_b ? delta : total);
                alone_b[g][c]      <= part_b;
                sign_a_b[g][c]     <= sign_a;
                sign_b_b[g][c]     <= sign_b;

                // Synthesis reads the checks of this unit as they were at
                // release 1.1, because any change to the text that it reads
                // changes the netlist (Checks, below)
`ifdef SYNTHESIS
                if (!rst && valid_a) begin
                    assert (total[14] == total[13] && delta[14] == delta[13]);
                end
`else
                if (after_reset() && !rst && valid_a) begin
                    assert (total[14] == total[13] && delta[14] == delta[13]);
                end
`endif
            end
        end
    end

    // -------------------------------------------------------------------------
    // Accumulating banks
    // -------------------------------------------------------------------------

    // The even bank collects PRB 2k over groups 3k and 3k+1, the odd bank
    // PRB 2k+1 over groups 3k+1 and 3k+2. Each rotates by one antenna slot
    // per beat, adding into slot 0 and writing the sum to slot 3, so it is
    // back in antenna order after the four beats of a group.
    bank_t even_bank;
    bank_t odd_bank;
    bank_t even_next;
    bank_t odd_next;
    logic  even_go;
    logic  odd_go;
    logic  even_fresh;
    logic  odd_fresh;
    logic  even_load;
    logic  odd_load;
    logic  cover_a;

    assign even_go    = valid_b && phase_b != 2'd2;
    assign odd_go     = valid_b && (phase_b == 2'd2 || (phase_b == 2'd1 && !half_b));
    assign even_fresh = !second_b && phase_b == 2'd0;
    assign odd_fresh  = !second_b && phase_b == 2'd1;

    // Port 8 cover of the first pilot of a group, (-1)^(l' + m' + p)
    assign cover_a = second_b ^ wk_first[0];

    // Adds or subtracts with one adder, the subtraction by an inverted term
    // and a carry into an extra low bit, which is then dropped
    // verilator lint_off UNUSEDSIGNAL
    function automatic logic [15:0] accumulate(input logic [15:0] base, input logic [13:0] term, input logic negate);
        logic [16:0] total;
        total = {base, 1'b1} + {16'($signed(term)) ^ {16{negate}}, negate};
        return total[16:1];
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    always_comb begin
        for (int h = 0; h < 4; h++) begin
            for (int c = 0; c < 2; c++) begin
                logic [13:0] even_term;
                logic [13:0] odd_term;
                logic        even_negate;
                logic        odd_negate;
                even_term   = h[0] ? difference_b[h >> 1][c] : sum_b[h >> 1][c];
                even_negate = sign_a_b[h >> 1][c] ^ (h[0] && cover_a);
                if (phase_b == 2'd1) begin
                    odd_term   = alone_b[h >> 1][c];
                    odd_negate = sign_b_b[h >> 1][c] ^ (h[0] && !cover_a);
                end else begin
                    odd_term   = even_term;
                    odd_negate = even_negate;
                end
                for (int a = 0; a < 3; a++) begin
                    even_next[h][a][c] = even_load ? pilot_rdata[128 * h + 32 * a + 16 * c +: 16] : even_bank[h][a + 1][c];
                    odd_next[h][a][c]  = odd_load ? pilot_rdata[128 * h + 32 * a + 16 * c +: 16] : odd_bank[h][a + 1][c];
                end
                if (even_load) begin
                    even_next[h][3][c] = pilot_rdata[128 * h + 96 + 16 * c +: 16];
                end else begin
                    even_next[h][3][c] = accumulate(even_fresh ? 16'd0 : even_bank[h][0][c], even_term, even_negate);
                end
                if (odd_load) begin
                    odd_next[h][3][c] = pilot_rdata[128 * h + 96 + 16 * c +: 16];
                end else begin
                    odd_next[h][3][c] = accumulate(odd_fresh ? 16'd0 : odd_bank[h][0][c], odd_term, odd_negate);
                end
            end
        end
    end

    // Each bank has its own gate, so that it needs no hold multiplexer
    logic even_clock;
    logic odd_clock;

    mud_clock_gate u_even_gate (
        .clk     (clk),
        .en      (even_go || even_load),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (even_clock)
    );

    mud_clock_gate u_odd_gate (
        .clk     (clk),
        .en      (odd_go || odd_load),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (odd_clock)
    );

    always_ff @(posedge even_clock) begin
        even_bank <= even_next;
    end

    always_ff @(posedge odd_clock) begin
        odd_bank <= odd_next;
    end

    // -------------------------------------------------------------------------
    // Write-back and reload
    // -------------------------------------------------------------------------

    // A bank is written in the cycle after its last beat. The word for the
    // bank's next PRB is then read, and loaded two cycles later, for the
    // second symbol of a slot. Writes come at least four cycles apart, so a
    // read never meets a write.
    logic       write_now;
    logic       write_odd;
    logic [6:0] prb_next;
    logic       wrap;
    logic       reload;
    logic       mem_ce;
    logic       mem_we;
    logic [7:0] mem_addr;
    logic       write_even_q;
    logic       write_odd_q;
    logic       read_pending;
    logic       read_odd;
    logic [7:0] read_addr;
    logic       read_even_q;
    logic       read_odd_q;

    assign write_now = valid_b && antenna_b == 2'd3 && phase_b != 2'd0;
    assign write_odd = phase_b == 2'd2;
    assign prb_next  = {pair_b + 6'd1, write_odd};
    assign wrap      = prb_next >= wk_count;
    assign reload    = wrap ? !second_b : second_b;

    always_ff @(posedge clk) begin
        if (rst) begin
            mem_ce       <= 1'b0;
            mem_we       <= 1'b0;
            write_even_q <= 1'b0;
            write_odd_q  <= 1'b0;
            read_pending <= 1'b0;
            read_even_q  <= 1'b0;
            read_odd_q   <= 1'b0;
            even_load    <= 1'b0;
            odd_load     <= 1'b0;
        end else begin
            mem_ce       <= write_now || read_pending;
            mem_we       <= write_now;
            write_even_q <= write_now && !write_odd;
            write_odd_q  <= write_now && write_odd;
            read_pending <= write_now && reload;
            read_even_q  <= read_pending && !read_odd;
            read_odd_q   <= read_pending && read_odd;
            even_load    <= read_even_q;
            odd_load     <= read_odd_q;
        end
    end

    always_ff @(posedge clk) begin
        mem_addr <= write_now ? {pair_b, write_odd, slot_b} : read_addr;
        if (write_now) begin
            read_odd  <= write_odd;
            read_addr <= {wrap ? 6'd0 : pair_b + 6'd1, write_odd, slot_b};
        end
    end

    // -------------------------------------------------------------------------
    // Energies
    // -------------------------------------------------------------------------

    // Squares are taken of the newest slot of the bank that has just
    // finished a PRB of the second symbol of a slot. The slot is registered
    // as its sign and the one's complement m of a negative value, whose
    // square is m^2 + 2m + 1. Each cross product of m appears once, doubled.
    // Bit 1 of a square is always zero and is not registered.
    function automatic logic [22:0] square(input logic [11:0] folded);
        logic [22:0] total;
        total = folded[11] ? 23'({folded[10:0], 1'b1}) : 23'd0;
        for (int i = 0; i < 11; i++) begin
            total = total + (23'(folded[i]) << (2 * i));
            for (int j = i + 1; j < 11; j++) begin
                total = total + (23'(folded[i] & folded[j]) << (i + j + 1));
            end
        end
        return total;
    endfunction

    logic [3:0][1:0][11:0] newest;
    logic [3:0][1:0][21:0] slot_energy;

    always_ff @(posedge gclk) begin
        for (int h = 0; h < 4; h++) begin
            for (int c = 0; c < 2; c++) begin
                logic [11:0] scaled;
                scaled       = phase_c == 2'd1 ? even_bank[h][3][c][15:4] : odd_bank[h][3][c][15:4];
                newest[h][c] <= {scaled[11], scaled[10:0] ^ {11{scaled[11]}}};
            end
            for (int c = 0; c < 2; c++) begin
                logic [21:0] full;
                full              = 22'(square(newest[h][c]));
                slot_energy[h][c] <= {full[21:2], 1'b0, full[0]};

                // The exact square check under Checks replaces this one in simulation
`ifdef SYNTHESIS
                if (!rst) begin
                    assert (!full[1]);
                end
`endif
            end
        end
    end

    logic [3:0][31:0] energy_sum;
    logic             energy_clock;

    // The sums have their own gate instead of a hold multiplexer
    mud_clock_gate u_energy_gate (
        .clk     (clk),
        .en      (start_d || valid_e),
        .rst     (rst),
        .scan_en (scan_en),
        .gclk    (energy_clock)
    );

    always_ff @(posedge energy_clock) begin
        for (int h = 0; h < 4; h++) begin
            if (start_d) begin
                energy_sum[h] <= 32'd0;
            end else begin
                energy_sum[h] <= energy_sum[h] + 32'(slot_energy[h][1]) + 32'(slot_energy[h][0]);
            end
        end
    end

    assign energy = energy_sum;

    // -------------------------------------------------------------------------
    // Pilot SRAM ports
    // -------------------------------------------------------------------------

    // After the pilot pass the fit reads the candidates' SRAMs and the first
    // data pass uses the SRAM of free_hyp, which is never a candidate
    logic [3:0] result_select;
    logic [3:0] fit_select;

    always_comb begin
        for (int h = 0; h < 4; h++) begin
            result_select[h] = !pilot_phase && res_req && free_hyp == 2'(h);
            fit_select[h]    = !pilot_phase && fit_req && fit_hyp == 2'(h);
            if (pilot_phase) begin
                pilot_ce[h]            = mem_ce;
                pilot_we[h]            = mem_we;
                pilot_addr[8 * h +: 8] = mem_addr;
            end else begin
                pilot_ce[h]            = result_select[h] || fit_select[h];
                pilot_we[h]            = result_select[h] && res_we;
                pilot_addr[8 * h +: 8] = result_select[h] ? res_addr : fit_addr;
            end
            pilot_wdata[128 * h +: 128] = ({128{write_even_q}} & even_bank[h])
                                        | ({128{write_odd_q}} & odd_bank[h])
                                        | ({128{!pilot_phase}} & res_wdata);
        end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    // Every register starts at a random value and holds an arbitrary one
    // after a scan shift, so the checks wait for a reset and stand down while
    // scan_en is high, which also clears the arming flag. Synthesis reads
    // none of this, since the flow maps the
    // datapath with the assertions in place and any change to the text that
    // it reads, even an unused declaration, changes the netlist.
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;
    logic checking;

    always_ff @(posedge clk) begin
        if (scan_en) begin
            reset_seen <= 1'b0;
        end else if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    assign checking = reset_seen && !scan_en;

    // The pair stage reads the armed state through this function, since it
    // comes before the declaration
    function automatic logic after_reset();
        return reset_seen && !scan_en;
    endfunction

    // Each square that enters the energy sums equals x^2 for the signed slot
    // value x, and x stays above -2048, whose square 2^22 would be stored as
    // 0. The other squares are of partial or stale bank contents.
    always_ff @(posedge gclk) begin
        for (int h = 0; h < 4; h++) begin
            for (int c = 0; c < 2; c++) begin
                logic [21:0] full;
                int          x;
                full = 22'(square(newest[h][c]));
                x    = newest[h][c][11] ? -1 - int'(newest[h][c][10:0]) : int'(newest[h][c][10:0]);
                if (checking && !rst && valid_d) begin
                    assert (x > -2048 && int'(full) == x * x);
                end
            end
        end
    end
`endif

endmodule
