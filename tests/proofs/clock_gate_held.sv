// Clock gate without a latch, for proofs whose enables only change while the clock is low
module pdc_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    assign gclk = clk & (enable | scan_en);

endmodule
