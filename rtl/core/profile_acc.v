// ---------------------------------------------------------------------------
// profile_acc.v : squared profile accumulator, two banks
// ---------------------------------------------------------------------------
module profile_acc (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        bank,
    input  wire [4:0]  job_count,
    output wire [1:0]  done,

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
    // Root records
    // -----------------------------------------------------------------------
    // The current root takes the engine samples. A root started while the
    // current one still expects samples waits in the next record.
    reg        current_valid;
    reg        current_bank;
    reg  [4:0] current_jobs;
    reg  [4:0] current_taken;
    reg        next_valid;
    reg        next_bank;
    reg  [4:0] next_jobs;
    reg  [1:0] bank_done;

    wire       take       = in_valid && current_valid;
    wire       root_end   = take && in_last && (current_taken + 5'd1 == current_jobs);
    wire       new_root   = start && (job_count != 5'd0);

    reg        write_valid;
    reg        write_end;
    reg        write_bank;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            current_valid <= 1'b0;
            current_bank  <= 1'b0;
            current_jobs  <= 5'd0;
            current_taken <= 5'd0;
            next_valid    <= 1'b0;
            next_bank     <= 1'b0;
            next_jobs     <= 5'd0;
        end else begin
            if (take && in_last)
                current_taken <= current_taken + 5'd1;

            if (root_end || !current_valid) begin
                current_taken <= 5'd0;
                if (next_valid) begin
                    current_valid <= 1'b1;
                    current_bank  <= next_bank;
                    current_jobs  <= next_jobs;
                    next_valid    <= 1'b0;
                end else begin
                    current_valid <= new_root;
                    current_bank  <= bank;
                    current_jobs  <= job_count;
                end
            end

            if (new_root && current_valid && !root_end) begin
                next_valid <= 1'b1;
                next_bank  <= bank;
                next_jobs  <= job_count;
            end
        end
    end

    // A bank is done from the cycle after the last sample of its root is
    // written, and a start with no jobs leaves both bits as they are.
    always @(posedge clk or posedge rst) begin
        if (rst)
            bank_done <= 2'b11;
        else begin
            if (write_valid && write_end)
                bank_done[write_bank] <= 1'b1;
            if (new_root)
                bank_done[bank] <= 1'b0;
        end
    end

    assign done = bank_done;

    // -----------------------------------------------------------------------
    // Input and square
    // -----------------------------------------------------------------------
    reg               take_valid;
    reg               take_first;
    reg               take_end;
    reg               take_bank;
    reg         [7:0] take_index;
    reg signed [17:0] take_re;
    reg signed [17:0] take_im;
    wire       [35:0] square_re;
    wire       [35:0] square_im;
    reg        [35:0] square_sum;

    always @(posedge clk or posedge rst) begin
        if (rst)
            take_valid <= 1'b0;
        else
            take_valid <= take;
    end

    always @(posedge clk) begin
        take_index <= in_index;
        take_first <= (current_taken == 5'd0);
        take_end   <= root_end;
        take_bank  <= current_bank;
        take_re    <= in_re;
        take_im    <= in_im;
    end

    // The engine output is placed by the engine, far from the MULT18X18D
    // sites, so the operand registers are those inside each multiplier.
    idft_mult square_real      (.clk (clk), .a (take_re), .b (take_re), .p (square_re));
    idft_mult square_imaginary (.clk (clk), .a (take_im), .b (take_im), .p (square_im));

    always @(posedge clk)
        square_sum <= square_re + square_im;

    // -----------------------------------------------------------------------
    // Stage tags
    // -----------------------------------------------------------------------
    reg        operand_valid;
    reg        operand_first;
    reg        operand_end;
    reg        operand_bank;
    reg  [7:0] operand_index;
    reg        square_valid;
    reg        square_first;
    reg        square_end;
    reg        square_bank;
    reg  [7:0] square_index;
    reg        sum_valid;
    reg        sum_first;
    reg        sum_end;
    reg        sum_bank;
    reg  [7:0] sum_index;
    reg  [7:0] write_index;
    reg [47:0] write_value;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            operand_valid <= 1'b0;
            square_valid  <= 1'b0;
            sum_valid     <= 1'b0;
            write_valid   <= 1'b0;
        end else begin
            operand_valid <= take_valid;
            square_valid  <= operand_valid;
            sum_valid     <= square_valid;
            write_valid   <= sum_valid;
        end
    end

    always @(posedge clk) begin
        operand_first <= take_first;
        operand_end   <= take_end;
        operand_bank  <= take_bank;
        operand_index <= take_index;
        square_first  <= operand_first;
        square_end    <= operand_end;
        square_bank   <= operand_bank;
        square_index  <= operand_index;
        sum_first     <= square_first;
        sum_end       <= square_end;
        sum_bank      <= square_bank;
        sum_index     <= square_index;
        write_end     <= sum_end;
        write_bank    <= sum_bank;
        write_index   <= sum_index;
    end

    // -----------------------------------------------------------------------
    // Banks
    // -----------------------------------------------------------------------
    // The read port of a bank follows the accumulator while the bank is not
    // done and the reducer otherwise. The reducer never reads a bank that
    // is not done, and an address is never read and written in one cycle,
    // so no_rw_check drops the collision bypass behind the block RAM.
    (* no_rw_check *) reg [47:0] bank0 [0:191];
    (* no_rw_check *) reg [47:0] bank1 [0:191];
    reg [47:0] bank0_word;
    reg [47:0] bank1_word;
    reg [47:0] bank0_held;
    reg [47:0] bank1_held;

    wire [7:0] bank0_addr = bank_done[0] ? rd_addr : operand_index;
    wire [7:0] bank1_addr = bank_done[1] ? rd_addr : operand_index;

    always @(posedge clk) begin
        bank0_word <= bank0[bank0_addr];
        bank1_word <= bank1[bank1_addr];

        if (write_valid && !write_bank)
            bank0[write_index] <= write_value;
        if (write_valid && write_bank)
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
    wire [47:0] old_value = sum_bank ? bank1_held : bank0_held;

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
    // Simulation checks
    // -----------------------------------------------------------------------
    // Writes are compared by address alone, because at a root boundary the
    // jobs of two roots in different banks follow at the job period. A
    // reset ends the comparison.
    integer cycle;
    integer violations;
    integer slot;
    integer reset_cycle;
    integer last_write [0:255];

    initial begin
        cycle       = 0;
        violations  = 0;
        reset_cycle = -1000;
        for (slot = 0; slot < 256; slot = slot + 1)
            last_write[slot] = -1000;
    end

    always @(posedge rst)
        reset_cycle <= cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (write_valid) begin
            if (cycle - last_write[write_index] < 192 && last_write[write_index] > reset_cycle) begin
                violations <= violations + 1;
                $display("ERROR %m: address %0d written into bank %0d %0d cycles after the last write",
                         write_index, write_bank, cycle - last_write[write_index]);
            end
            if (write_index > 8'd191) begin
                violations <= violations + 1;
                $display("ERROR %m: sample index %0d out of range", write_index);
            end
            if (bank_done[write_bank]) begin
                violations <= violations + 1;
                $display("ERROR %m: write into bank %0d while it is done", write_bank);
            end
            last_write[write_index] <= cycle;
        end

        if (in_valid && !current_valid) begin
            violations <= violations + 1;
            $display("ERROR %m: engine sample while no root expects one");
        end

        if (new_root && (!bank_done[bank] || (next_valid && !root_end))) begin
            violations <= violations + 1;
            $display("ERROR %m: start in bank %0d while it is busy or two roots are held", bank);
        end
    end
`endif

endmodule
