// Source-synchronous DDR capture of the ADC lanes.
module rxeq_capture (
    input  logic        adc_fclk,
    input  logic        rst_n,
    input  logic [7:0]  adc_data,
    input  logic        adc_ovr,
    output logic [17:0] pair_data,
    output logic        pair_strobe
);

    logic [8:0] rise_capture;  // sample 2k
    logic [8:0] fall_capture;  // sample 2k+1

    // CAPTURE FLOPS
    // No reset and no logic in front: each lane's data path must match its clock path.
    always_ff @(posedge adc_fclk) begin
        rise_capture <= {adc_ovr, adc_data};
    end

    always_ff @(negedge adc_fclk) begin
        fall_capture <= {adc_ovr, adc_data};
    end

    // PAIRING
    assign pair_data = {fall_capture, rise_capture};

    always_ff @(posedge adc_fclk or negedge rst_n) begin
        if (!rst_n) begin
            pair_strobe <= 1'b0;
        end else begin
            pair_strobe <= 1'b1;
        end
    end

endmodule
