// ============================================================================
// code_segment.sv : acquisition code generator and segment start
// ============================================================================

module code_segment (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       reload,
    input  logic [9:0] seed,
    input  logic [9:0] start_chip,
    input  logic       frame_start,
    input  logic       autostep,
    input  logic       abort,
    input  logic       generate_step,
    input  logic       generating,
    input  logic       generation_done,
    input  logic       frame_published,
    output logic       chip,
    output logic       ready
);

    localparam logic [9:0] LAST_CHIP = 10'd1022;

    // position is the chip index the generator shows; it steps towards the
    // segment start one chip a cycle whenever no segment is being generated
    logic [9:0] position;
    logic [9:0] segment_start;
    logic       advance_frame;
    logic       generated;

    function automatic logic [9:0] add_quarter(input logic [9:0] chip_index);
        logic [10:0] total;
        total = {1'b0, chip_index} + 11'd256;
        if (total > {1'b0, LAST_CHIP}) begin
            total = total - 11'd1023;
        end
        return total[9:0];
    endfunction

    logic [9:0] start_advanced;
    logic [9:0] target;
    logic       stepping;
    logic       advance;

    assign start_advanced = add_quarter(segment_start);
    assign target         = (generated && advance_frame) ? start_advanced : segment_start;
    assign stepping       = (position != target);
    assign advance        = !reload && (generate_step || (stepping && !generating));
    assign ready          = !stepping && !reload;

    gold_code u_generator (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (reload),
        .seed      (seed),
        .advance   (advance),
        .chip      (chip),
        .chip_next (),
        .epoch     ()
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position      <= '0;
            segment_start <= '0;
            advance_frame <= 1'b0;
            generated     <= 1'b0;
        end else begin
            if (reload) begin
                position <= '0;
            end else if (advance) begin
                position <= (position == LAST_CHIP) ? 10'd0 : position + 10'd1;
            end

            // A start of 1023 is the same chip as 0
            if (reload) begin
                segment_start <= (start_chip > LAST_CHIP) ? 10'd0 : start_chip;
            end else if (frame_published && advance_frame) begin
                segment_start <= start_advanced;
            end

            if (frame_start) begin
                advance_frame <= autostep;
            end

            if (frame_start || abort || frame_published) begin
                generated <= 1'b0;
            end else if (generation_done) begin
                generated <= 1'b1;
            end
        end
    end

endmodule
