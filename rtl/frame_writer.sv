// ============================================================================
// frame_writer.sv : frame buffer writes and hand-over
// ============================================================================

module frame_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample_valid,
    input  logic [39:0] sample_count,
    input  logic        datapath_alive,
    input  logic        acq_accepting,
    input  logic        acq_enabled,
    input  logic        mbist_hold,
    output logic        frame_wr_en,
    output logic        frame_wr_buffer,
    output logic        frame_done,
    output logic        frame_done_buffer,
    output logic [39:0] frame_done_tag,
    output logic        frame_overrun,
    output logic        mbist_dropped,
    output logic        writer_idle
);

    logic writing;
    logic next_at_boundary;
    logic last_sample;

    // The count of the next sample is sample_count, plus one after a sample
    assign next_at_boundary = sample_valid ? (&sample_count[9:0]) : (sample_count[9:0] == 10'd0);
    assign last_sample      = sample_valid & writing & (&sample_count[9:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing           <= 1'b0;
            frame_wr_buffer   <= 1'b0;
            frame_done        <= 1'b0;
            frame_done_buffer <= 1'b0;
            frame_done_tag    <= '0;
            frame_overrun     <= 1'b0;
            mbist_dropped     <= 1'b0;
        end else begin
            frame_done    <= 1'b0;
            frame_overrun <= 1'b0;
            mbist_dropped <= 1'b0;
            if (mbist_hold || !datapath_alive) begin
                writing       <= 1'b0;
                mbist_dropped <= writing & mbist_hold;
            end else begin
                if (next_at_boundary) begin
                    writing <= 1'b1;
                end
                if (last_sample && acq_accepting) begin
                    frame_done        <= 1'b1;
                    frame_done_buffer <= frame_wr_buffer;
                    frame_done_tag    <= {sample_count[39:10], 10'd0};
                    frame_wr_buffer   <= ~frame_wr_buffer;
                end else if (last_sample && acq_enabled) begin
                    frame_overrun <= 1'b1;
                end
            end
        end
    end

    assign frame_wr_en = sample_valid & writing;
    assign writer_idle = ~writing;

endmodule
