module tb_sets_accumulator;

    logic        clk;
    logic        rst_n;
    logic        acc_valid;
    logic [1:0]  acc_op;
    logic [8:0]  acc_addr;
    logic [63:0] acc_data;
    logic        acc_rvalid;
    logic [63:0] acc_rdata;
    logic        drain_valid;
    logic [8:0]  drain_addr;
    logic        drain_ready;
    logic        drain_rvalid;
    logic [63:0] drain_rdata;

    nbfe_accumulator dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .acc_valid    (acc_valid),
        .acc_op       (acc_op),
        .acc_addr     (acc_addr),
        .acc_data     (acc_data),
        .acc_rvalid   (acc_rvalid),
        .acc_rdata    (acc_rdata),
        .drain_valid  (drain_valid),
        .drain_addr   (drain_addr),
        .drain_ready  (drain_ready),
        .drain_rvalid (drain_rvalid),
        .drain_rdata  (drain_rdata)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    // stimulus: cycle, kind (0 write, 1 add, 2 read, 9 drain), entry, data
    longint      stim_cycle [$];
    int          stim_kind [$];
    int          stim_addr [$];
    logic [63:0] stim_data [$];
    int          drain_queue [$];
    longint      cycle;
    longint      last_cycle;
    int          log_file;

    initial begin
        string       stim_name;
        string       log_name;
        int          file;
        longint      c;
        int          k;
        int          a;
        logic [63:0] d;
        if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("log=%s", log_name)) begin
            $display("missing +stim or +log");
            $fatal(1);
        end
        file = $fopen(stim_name, "r");
        if (file == 0) begin
            $display("cannot open %s", stim_name);
            $fatal(1);
        end
        while ($fscanf(file, "%d %d %d %h\n", c, k, a, d) == 4) begin
            stim_cycle.push_back(c);
            stim_kind.push_back(k);
            stim_addr.push_back(a);
            stim_data.push_back(d);
        end
        $fclose(file);
        last_cycle = stim_cycle[stim_cycle.size() - 1] + 200;
        log_file = $fopen(log_name, "w");
    end

    initial begin
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle       <= 0;
            acc_valid   <= 1'b0;
            drain_valid <= 1'b0;
        end else begin
            // responses and drain acceptance seen in this cycle
            if (acc_rvalid) begin
                $fdisplay(log_file, "R %0d %016h", cycle, acc_rdata);
            end
            if (drain_rvalid) begin
                $fdisplay(log_file, "D %0d %016h", cycle, drain_rdata);
            end
            if (drain_valid && drain_ready) begin
                $fdisplay(log_file, "A %0d %0d", cycle, drain_addr);
                void'(drain_queue.pop_front());
            end

            // inputs of the next cycle
            cycle     <= cycle + 1;
            acc_valid <= 1'b0;
            while (stim_cycle.size() > 0 && stim_cycle[0] == cycle + 1) begin
                if (stim_kind[0] == 9) begin
                    drain_queue.push_back(stim_addr[0]);
                end else begin
                    acc_valid <= 1'b1;
                    acc_op    <= 2'(stim_kind[0]);
                    acc_addr  <= 9'(stim_addr[0]);
                    acc_data  <= stim_data[0];
                end
                void'(stim_cycle.pop_front());
                void'(stim_kind.pop_front());
                void'(stim_addr.pop_front());
                void'(stim_data.pop_front());
            end
            drain_valid <= drain_queue.size() > 0;
            if (drain_queue.size() > 0) begin
                drain_addr <= 9'(drain_queue[0]);
            end

            if (cycle >= last_cycle) begin
                $fdisplay(log_file, "END %0d", cycle);
                $fclose(log_file);
                $finish;
            end
        end
    end

endmodule
