// Latch-based clock gate with the function of the kit's cell, for the proofs
module pdc_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    logic open;

    always_latch begin
        if (!clk)
            open = enable | scan_en;
    end

    assign gclk = clk & open;

endmodule
