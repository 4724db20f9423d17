// High-pass of release 1.0, which wraps where 1.1 saturates: the reference of the saturation proof
// Leaky high-pass on the drift state of one lane.
//
// The drift state e keeps 12 fraction bits, and each pair forms
// u = e + mean * 2^12 and e' = u - (u >>> shift). A shift of zero turns the
// filter off, so the state is cleared and the phase is passed on instead. A
// priming pair clears the state too, which spares a mask on the drift read.
module pdc_highpass_base (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        load,
    input  logic [15:0] mean,
    input  logic [31:0] phase,
    input  logic [31:0] drift,
    input  logic [3:0]  shift,
    input  logic        prime,
    input  logic        nochan_in,
    output logic [31:0] drift_next,
    output logic [31:0] phase_out,
    output logic        bypass,
    output logic        nochan
);

    logic [31:0] leaky;
    logic [31:0] decay;
    logic        gclk;

    assign leaky = drift + {{4{mean[15]}}, mean, 12'h000};
    assign decay = 32'($signed(leaky) >>> shift);

    // Stage register
    pdc_clock_gate u_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        drift_next <= (shift == 4'd0 || prime) ? 32'd0 : leaky - decay;
        phase_out <= phase;
        bypass <= (shift == 4'd0);
        nochan <= nochan_in;
    end

endmodule
