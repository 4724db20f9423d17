// Miter of the normalizer against a copy with bit 21 of -y0 stuck at 0
module normalize_sign (
    input logic        clk,
    input logic        valid,
    input logic        prime,
    input logic [31:0] phasor,
    input logic [31:0] previous
);

    // loads in the lane's order: product, position and normalizer on consecutive edges
    logic [1:0] stage_valid = 2'b00;
    logic       loaded = 1'b0;

    always_ff @(posedge clk) begin
        stage_valid <= {stage_valid[0], valid};
        if (stage_valid[1])
            loaded <= 1'b1;
    end

    logic signed [32:0] product_re;
    logic signed [32:0] product_im;
    logic         [4:0] position;

    pdc_conj_product u_product (
        .clk           (clk),
        .scan_en       (1'b0),
        .load_product  (valid),
        .load_position (stage_valid[0]),
        .prime         (prime),
        .phasor        (phasor),
        .previous      (previous),
        .product_re    (product_re),
        .product_im    (product_im),
        .position      (position)
    );

    logic signed [21:0] x;
    logic signed [21:0] y;
    logic         [1:0] turn;
    logic         [4:0] position_out;
    logic signed [21:0] x_mutant;
    logic signed [21:0] y_mutant;
    logic         [1:0] turn_mutant;
    logic         [4:0] position_mutant;

    pdc_normalize u_normalize (
        .clk          (clk),
        .scan_en      (1'b0),
        .load         (stage_valid[1]),
        .product_re   (product_re),
        .product_im   (product_im),
        .position     (position),
        .x            (x),
        .y            (y),
        .turn         (turn),
        .position_out (position_out)
    );

    pdc_normalize_mutant u_mutant (
        .clk          (clk),
        .scan_en      (1'b0),
        .load         (stage_valid[1]),
        .product_re   (product_re),
        .product_im   (product_im),
        .position     (position),
        .x            (x_mutant),
        .y            (y_mutant),
        .turn         (turn_mutant),
        .position_out (position_mutant)
    );

    // from the first load of the normalizer on, both give the same outputs
    always_comb begin
        if (loaded) begin
            assert (x == x_mutant);
            assert (y == y_mutant);
            assert (turn == turn_mutant);
            assert (position_out == position_mutant);
        end
    end

    // the mutated branch is reached: a product in the third quadrant
    always_comb begin
        cover (loaded && turn == 2'b11);
    end

endmodule
