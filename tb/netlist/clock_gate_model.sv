// -----------------------------------------------------------------------------
// clock_gate_model.sv
// Clock gate cell model for the Verilator trace build
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// The kit's model is built on a primitive latch, which Verilator does not
// read, so this model stands in for it when the input trace is recorded
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
