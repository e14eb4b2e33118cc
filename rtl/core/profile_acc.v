// ---------------------------------------------------------------------------
// profile_acc.v : squared profile accumulator, two banks
// ---------------------------------------------------------------------------
module profile_acc (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        bank,
    input  wire [4:0]  job_count,
    output wire        done,

    input  wire        in_valid,
    input  wire [7:0]  in_index,
    input  wire [17:0] in_re,
    input  wire [17:0] in_im,
    input  wire        in_last,

    input  wire        rd_bank,
    input  wire [7:0]  rd_addr,
    output wire [47:0] rd_data
);

    // -----------------------------------------------------------------------
    // Job control
    // -----------------------------------------------------------------------
    reg        active;
    reg        active_bank;
    reg  [4:0] jobs_total;
    reg  [4:0] jobs_taken;
    reg  [4:0] jobs_written;

    reg        take_valid;
    reg        take_first;
    reg        take_last;
    reg  [7:0] take_index;

    reg        write_valid;
    reg        write_last;
    reg  [7:0] write_index;
    reg [47:0] write_value;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active       <= 1'b0;
            active_bank  <= 1'b0;
            jobs_total   <= 5'd0;
            jobs_taken   <= 5'd0;
            jobs_written <= 5'd0;
        end else if (start) begin
            active       <= (job_count != 5'd0);
            active_bank  <= bank;
            jobs_total   <= job_count;
            jobs_taken   <= 5'd0;
            jobs_written <= 5'd0;
        end else begin
            if (in_valid && in_last && active)
                jobs_taken <= jobs_taken + 5'd1;

            if (write_valid && write_last) begin
                jobs_written <= jobs_written + 5'd1;
                if (jobs_written + 5'd1 == jobs_total)
                    active <= 1'b0;
            end
        end
    end

    assign done = !active;

    // -----------------------------------------------------------------------
    // Input and square
    // -----------------------------------------------------------------------
    reg signed [17:0] take_re;
    reg signed [17:0] take_im;
    reg        [35:0] square_re;
    reg        [35:0] square_im;
    reg        [35:0] square_sum;

    always @(posedge clk or posedge rst) begin
        if (rst)
            take_valid <= 1'b0;
        else
            take_valid <= in_valid && active && !start;
    end

    always @(posedge clk) begin
        take_index <= in_index;
        take_last  <= in_last;
        take_first <= (jobs_taken == 5'd0);
        take_re    <= in_re;
        take_im    <= in_im;

        square_re  <= take_re * take_re;
        square_im  <= take_im * take_im;
        square_sum <= square_re + square_im;
    end

    // -----------------------------------------------------------------------
    // Stage tags
    // -----------------------------------------------------------------------
    reg        square_valid;
    reg        square_first;
    reg        square_last;
    reg  [7:0] square_index;
    reg        sum_valid;
    reg        sum_first;
    reg        sum_last;
    reg  [7:0] sum_index;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            square_valid <= 1'b0;
            sum_valid    <= 1'b0;
            write_valid  <= 1'b0;
        end else begin
            square_valid <= take_valid;
            sum_valid    <= square_valid;
            write_valid  <= sum_valid;
        end
    end

    always @(posedge clk) begin
        square_first <= take_first;
        square_last  <= take_last;
        square_index <= take_index;
        sum_first    <= square_first;
        sum_last     <= square_last;
        sum_index    <= square_index;
        write_last   <= sum_last;
        write_index  <= sum_index;
    end

    // -----------------------------------------------------------------------
    // Banks
    // -----------------------------------------------------------------------
    // Each bank has one read port. It follows the accumulator while the
    // accumulator works in that bank and the reducer otherwise, because the
    // reducer never reads the bank that is being accumulated. An address
    // is never read and written in one cycle, so no_rw_check drops the
    // collision bypass that would follow the block RAM output.
    (* no_rw_check *) reg [47:0] bank0 [0:191];
    (* no_rw_check *) reg [47:0] bank1 [0:191];
    reg [47:0] bank0_word;
    reg [47:0] bank1_word;
    reg [47:0] bank0_held;
    reg [47:0] bank1_held;

    wire       own0       = active && !active_bank;
    wire       own1       = active &&  active_bank;
    wire [7:0] bank0_addr = own0 ? take_index : rd_addr;
    wire [7:0] bank1_addr = own1 ? take_index : rd_addr;

    always @(posedge clk) begin
        bank0_word <= bank0[bank0_addr];
        bank1_word <= bank1[bank1_addr];

        if (write_valid && !active_bank)
            bank0[write_index] <= write_value;
        if (write_valid && active_bank)
            bank1[write_index] <= write_value;
    end

    // The block RAM output is slow at speed grade 8, so it goes straight
    // into a register and both bank selects follow that register.
    always @(posedge clk) begin
        bank0_held <= bank0_word;
        bank1_held <= bank1_word;
    end

    // -----------------------------------------------------------------------
    // Read-modify-write
    // -----------------------------------------------------------------------
    wire [47:0] old_value = active_bank ? bank1_held : bank0_held;

    always @(posedge clk)
        write_value <= sum_first ? {12'd0, square_sum} : old_value + {12'd0, square_sum};

    // -----------------------------------------------------------------------
    // Reducer port
    // -----------------------------------------------------------------------
    reg [1:0] rd_bank_pipe;

    always @(posedge clk)
        rd_bank_pipe <= {rd_bank_pipe[0], rd_bank};

    assign rd_data = rd_bank_pipe[1] ? bank1_held : bank0_held;

`ifndef SYNTHESIS
    // -----------------------------------------------------------------------
    // Address recurrence check
    // -----------------------------------------------------------------------
    integer cycle;
    integer violations;
    integer slot;
    integer last_write [0:511];

    initial begin
        cycle      = 0;
        violations = 0;
        for (slot = 0; slot < 512; slot = slot + 1)
            last_write[slot] = -1000;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (write_valid) begin
            if (cycle - last_write[{active_bank, write_index}] < 192) begin
                violations <= violations + 1;
                $display("ERROR %m: bank %0d address %0d written again after %0d cycles",
                         active_bank, write_index, cycle - last_write[{active_bank, write_index}]);
            end
            if (write_index > 8'd191) begin
                violations <= violations + 1;
                $display("ERROR %m: sample index %0d out of range", write_index);
            end
            last_write[{active_bank, write_index}] <= cycle;
        end

        if (in_valid && !active) begin
            violations <= violations + 1;
            $display("ERROR %m: engine sample outside a job");
        end
    end
`endif

endmodule
