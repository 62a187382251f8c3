// -----------------------------------------------------------------------------
// corner_turn_detect_spec.sv
// Energy test against its exact definition
// -----------------------------------------------------------------------------

module corner_turn_detect_spec (
    input  logic          clk,
    input  logic          subframe_start,
    input  logic          energy_valid
);

    // -------------------------------------------------------------------------
    // Free constants
    // -------------------------------------------------------------------------

    (* anyconst *) logic [31:0]  thresh;
    (* anyconst *) logic [6:0]   count;
    (* anyconst *) logic [1:0]   own_hyp;
    (* anyconst *) logic [127:0] energy;

    logic       rst;
    logic       detect_done;
    logic [1:0] ncand;
    logic [1:0] cand_hyp0;
    logic [1:0] cand_hyp1;
    logic [1:0] free_hyp;

    mud_detect u_detect (
        .clk            (clk),
        .rst            (rst),
        .subframe_start (subframe_start),
        .wk_thresh      (thresh),
        .wk_count       (count),
        .wk_own_hyp     (own_hyp),
        .energy_valid   (energy_valid),
        .energy         (energy),
        .detect_done    (detect_done),
        .ncand          (ncand),
        .cand_hyp0      (cand_hyp0),
        .cand_hyp1      (cand_hyp1),
        .free_hyp       (free_hyp)
    );

    // -------------------------------------------------------------------------
    // Environment
    // -------------------------------------------------------------------------

    // A pilot pass lasts at least 24 beats, longer than the 9 cycles of the
    // product, and the energies come once per subframe. The trace starts in
    // reset, and the constants hold throughout.
    logic       started;
    logic [4:0] since_start;
    logic [4:0] since_energy;
    logic       first_cycle = 1'b1;

    assign rst = first_cycle;

    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
        if (subframe_start) begin
            started     <= 1'b1;
            since_start <= 5'd0;
        end else if (since_start != 5'd31) begin
            since_start <= since_start + 5'd1;
        end
        if (energy_valid) begin
            since_energy <= 5'd0;
        end else if (since_energy != 5'd31) begin
            since_energy <= since_energy + 5'd1;
        end
        if (first_cycle) begin
            started      <= 1'b0;
            since_start  <= 5'd31;
            since_energy <= 5'd31;
        end
    end

    // The tasks split the proof: equal energies leave only the threshold, and
    // a zero threshold leaves only the order.
    always_comb begin
        assume (count >= 7'd1 && count <= 7'd100);
`ifdef EQUAL_ENERGIES
        assume (energy[127:96] == energy[31:0] && energy[95:64] == energy[31:0] && energy[63:32] == energy[31:0]);
`endif
`ifdef ZERO_THRESHOLD
        assume (thresh == 32'd0);
`endif
        if (energy_valid) begin
            assume (!first_cycle && started && since_start >= 5'd8 && since_energy == 5'd31);
        end
        if (subframe_start) begin
            assume (!first_cycle && !energy_valid && since_energy >= 5'd6);
        end
    end

    // -------------------------------------------------------------------------
    // Exact result
    // -------------------------------------------------------------------------

    // T * N in 40 bits, most significant bit of N first, so that the solver
    // meets the same partial sums as in the unit. Each hypothesis ranks by
    // energy, then by the lower number.
    logic [39:0]      product;
    logic [3:0]       passes;
    logic [3:0][33:0] key;
    logic [1:0]       first;
    logic [1:0]       second;
    logic             first_found;
    logic             second_found;
    logic [1:0]       passing;
    logic [1:0]       unused;

    always_comb begin
        product = 40'd0;
        for (int k = 6; k >= 0; k--) begin
            product = {product[38:0], 1'b0} + (count[k] ? 40'(thresh) : 40'd0);
        end

        passing = 2'd0;
        for (int h = 0; h < 4; h++) begin
            passes[h] = own_hyp != 2'(h) && 40'(energy[32 * h +: 32]) > {product[38:0], 1'b0};
            key[h]    = {energy[32 * h +: 32], 2'(3 - h)};
            if (passes[h] && passing != 2'd2) begin
                passing = passing + 2'd1;
            end
        end

        first       = 2'd0;
        first_found = 1'b0;
        for (int h = 0; h < 4; h++) begin
            if (passes[h] && (!first_found || key[h] > key[first])) begin
                first       = 2'(h);
                first_found = 1'b1;
            end
        end
        second       = 2'd0;
        second_found = 1'b0;
        for (int h = 0; h < 4; h++) begin
            if (passes[h] && 2'(h) != first && (!second_found || key[h] > key[second])) begin
                second       = 2'(h);
                second_found = 1'b1;
            end
        end

        unused = 2'd3;
        for (int h = 2; h >= 0; h--) begin
            if (own_hyp != 2'(h) && !(first_found && first == 2'(h))
                    && !(second_found && second == 2'(h))) begin
                unused = 2'(h);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!first_cycle && detect_done && since_energy == 5'd5) begin
            assert (ncand == passing);
            assert (cand_hyp0 == first);
            assert (cand_hyp1 == second);
            assert (free_hyp == unused);
        end
        if (!first_cycle && detect_done) begin
            assert (since_energy == 5'd5);
        end
    end

    always_comb begin
        cover (!first_cycle && detect_done && ncand == 2'd2 && energy[31:0] == energy[63:32]);
        cover (!first_cycle && detect_done && 64'(thresh) * 64'(count) >= 64'h8000_0000 && passing == 2'd0);
        cover (!first_cycle && detect_done && 40'(thresh) * 40'(count) * 40'd2 == 40'(energy[95:64]) && own_hyp != 2'd2);
    end

endmodule
