diff -ru a/tb/drava_tb.sv b/tb/drava_tb.sv
--- a/tb/drava_tb.sv
+++ b/tb/drava_tb.sv
@@ -1246,7 +1246,7 @@
         busy = 1'b0;
         for (int i = 0; i < 20 && !busy; i++) begin
             ahb_read(REG_STATUS, value, response);
-            busy = (response == AHB_OKAY) && (value === 32'h1);
+            busy = (response == AHB_OKAY) && (value[0] === 1'b1);
         end
         expect_true("registers", busy, $sformatf("%s: STATUS never showed busy", what));
     endtask
@@ -1413,8 +1413,11 @@
         ahb_write(recip_address, ~recip & 32'h3fff, AHB_ERROR, "RECIP write while busy");
         ahb_read_check(recip_address, recip, "RECIP read while busy");
         ahb_read(REG_STATUS, value, response);
-        expect_true("registers", response == AHB_OKAY && value === 32'h1,
-                    $sformatf("STATUS %h (%s) after the RECIP write, expected still busy", value, response_name(response)));
+        expect_true("registers", response == AHB_OKAY && value === 32'h3,
+                    $sformatf("STATUS %h (%s) after the RECIP write, expected busy and RECIP_REFUSED", value,
+                              response_name(response)));
+        ahb_write(REG_STATUS, 32'h2, AHB_OKAY, "STATUS clearing RECIP_REFUSED");
+        ahb_read_check(REG_STATUS, 32'h1, "STATUS after RECIP_REFUSED was cleared");
         wait_results("job during a RECIP write");
         ahb_read_check(recip_address, recip, "RECIP after the write while busy");
 
@@ -1437,6 +1440,228 @@
         ahb_read_check(REG_JOB_COUNT, case_jobs + 4, "JOB_COUNT after the register tests");
     endtask
 
+    // accesses in consecutive transfers, each with its expected response and, for a read, its data
+    task automatic ahb_run_check(input int count, input int expected_response [0:7], input logic [31:0] expected_rdata [0:7],
+                                 input string what);
+        ahb_run(count, 1'b0);
+        for (int i = 0; i < count; i++) begin
+            expect_true("ahb", transfer_response[i] == expected_response[i],
+                        $sformatf("%s: transfer %0d (%s of %h) ended %s, expected %s", what, i,
+                                  transfer_write[i] ? "write" : "read", transfer_address[i],
+                                  response_name(transfer_response[i]), response_name(expected_response[i])));
+            if (!transfer_write[i] && transfer_response[i] == AHB_OKAY) begin
+                expect_true("registers", transfer_rdata[i] === expected_rdata[i],
+                            $sformatf("%s: transfer %0d read %h from %h, expected %h", what, i, transfer_rdata[i],
+                                      transfer_address[i], expected_rdata[i]));
+            end
+        end
+    endtask
+
+    // a refused RECIP write and a clearing write in consecutive transfers, then a read of STATUS
+    task automatic refusal_and_clear(input bit clear_first, input logic [11:0] entry, input string what);
+        int refusal;
+        int responses [0:7];
+        logic [31:0] values [0:7];
+        refusal = clear_first ? 1 : 0;
+        ahb_setup(refusal, 1'b1, entry, 32'h0000_0666, 3'd2, HTRANS_NONSEQ);
+        ahb_setup(1 - refusal, 1'b1, REG_STATUS, 32'h0000_0002, 3'd2, HTRANS_NONSEQ);
+        ahb_setup(2, 1'b0, REG_STATUS, 32'h0, 3'd2, HTRANS_NONSEQ);
+        responses = '{default: AHB_OKAY};
+        responses[refusal] = AHB_ERROR;
+        values = '{default: 32'h0};
+        values[2] = clear_first ? 32'h3 : 32'h1;
+        ahb_run_check(3, responses, values, what);
+    endtask
+
+    // word writes to one RECIP entry back to back while a job is accepted and while its result enters the queue,
+    // the flag read after each of them
+    task automatic recip_writes_around_job(input int lead, input logic [11:0] entry, inout int refusals);
+        logic [31:0] stored;
+        logic [31:0] status;
+        int response;
+        longint results_before;
+        bit ended;
+        bit last;
+        ahb_read(entry, stored, response);
+        results_before = results_total;
+        ended = 1'b0;
+        last = 1'b0;
+        fork
+            begin
+                repeat (lead) @(posedge clk);
+                submit_absent_job(6'(lead));
+            end
+            for (int i = 0; i < 100 && !last; i++) begin
+                logic [31:0] written;
+                int write_response;
+                string what;
+                what = $sformatf("RECIP write %0d around a job accepted %0d cycles in", i, lead);
+                last = ended;
+                written = (32'h0135 * (i + 1) + 32'(lead)) & 32'h3fff;
+                ahb_setup(0, 1'b1, entry, written, 3'd2, HTRANS_NONSEQ);
+                ahb_run(1, 1'b0);
+                write_response = transfer_response[0];
+                ahb_read(REG_STATUS, status, response);
+                if (write_response == AHB_ERROR) begin
+                    refusals++;
+                    expect_true("registers", !last && response == AHB_OKAY && status[31:1] === 31'h1,
+                                $sformatf("%s: ERROR, then STATUS %h (%s)", what, status, response_name(response)));
+                    ahb_read_check(entry, stored, what);
+                    ahb_write(REG_STATUS, 32'h0000_0002, AHB_OKAY, what);
+                end else begin
+                    expect_true("registers", write_response == AHB_OKAY && response == AHB_OKAY && status[31:1] === 31'h0,
+                                $sformatf("%s: %s, then STATUS %h (%s)", what, response_name(write_response), status,
+                                          response_name(response)));
+                    stored = written;
+                    shadow[entry[11:2]] = written;
+                    ahb_read_check(entry, stored, what);
+                end
+                ended = (results_total != results_before);
+            end
+        join
+        expect_true("registers", last, $sformatf("the job accepted %0d cycles in gave no result", lead));
+    endtask
+
+    task automatic test_recip_refused();
+        bit ok;
+        bit busy;
+        int responses [0:7];
+        logic [31:0] values [0:7];
+        logic [11:0] first_entry;
+        logic [11:0] last_entry;
+        logic [31:0] lambda;
+        longint jobs_before;
+        int refusals;
+        first_entry = REG_RECIP + 12'h004;
+        last_entry = REG_RECIP + 12'h0fc;
+        ahb_read_check(REG_STATUS, 32'h0, "STATUS before the RECIP_REFUSED checks");
+        start_case("workload0", 1'b0, ok);
+        if (!ok) return;
+        lambda = shadow[REG_LAMBDA[11:2]];
+        ahb_write(first_entry, 32'h0000_0111, AHB_OKAY, "RECIP[1] while idle");
+        ahb_write(last_entry, 32'h0000_0fff, AHB_OKAY, "RECIP[63] while idle");
+
+        // other errors while idle
+        ahb_expect_error(1'b1, first_entry, 32'h0000_0222, 3'd0, "byte write while idle");
+        ahb_expect_error(1'b1, last_entry, 32'h0000_0222, 3'd1, "halfword write while idle");
+        ahb_read_check(REG_STATUS, 32'h0, "STATUS after non-word RECIP writes while idle");
+
+        // The core's request holding registers still hold this write when the job is accepted, so a set term
+        // without the execute cycle would set the flag here.
+        ahb_write(last_entry, 32'h0000_0fff, AHB_OKAY, "RECIP[63] again while idle");
+        jobs_before = jobs_total;
+        submit_job(0, 8'h00, 1'b0);
+        submit_job(1, 8'h00, 1'b0);
+        wait (jobs_total != jobs_before);
+        repeat (8) @(posedge clk);
+        ahb_read_check(REG_STATUS, 32'h1, "STATUS with a job accepted after an accepted RECIP write");
+
+        // accesses during a job that refuse nothing
+        wait_busy("accesses that refuse nothing", busy);
+        ahb_expect_error(1'b1, first_entry, 32'h0000_0333, 3'd0, "byte write while busy");
+        ahb_expect_error(1'b1, last_entry, 32'h0000_0333, 3'd1, "halfword write while busy");
+        ahb_expect_error(1'b1, first_entry, 32'h0000_0333, 3'd3, "doubleword write while busy");
+        ahb_write(REG_RECIP, 32'h0000_0333, AHB_OKAY, "RECIP[0] while busy");
+        ahb_write(12'h200, 32'hffff_ffff, AHB_OKAY, "unmapped write while busy");
+        ahb_write(REG_LAMBDA, lambda, AHB_OKAY, "LAMBDA rewritten while busy");
+        ahb_read_check(first_entry, 32'h0000_0111, "RECIP[1] read while busy");
+        ahb_read_check(REG_STATUS, 32'h1, "STATUS after accesses that refuse nothing");
+
+        // refusal, read in the next transfer
+        ahb_setup(0, 1'b1, first_entry, 32'h0000_0444, 3'd2, HTRANS_NONSEQ);
+        ahb_setup(1, 1'b0, REG_STATUS, 32'h0, 3'd2, HTRANS_NONSEQ);
+        responses = '{default: AHB_OKAY};
+        responses[0] = AHB_ERROR;
+        values = '{default: 32'h0};
+        values[1] = 32'h3;
+        ahb_run_check(2, responses, values, "refused RECIP write and a STATUS read");
+        ahb_read_check(first_entry, 32'h0000_0111, "RECIP[1] after its refused write");
+
+        // kept over other accesses, a write of 0 to bit 1 included
+        ahb_write(REG_LAMBDA, lambda, AHB_OKAY, "LAMBDA rewritten after a refusal");
+        ahb_read_check(REG_LAMBDA, lambda & 32'hffff, "LAMBDA after a refusal");
+        ahb_write(REG_STATUS, 32'hffff_fffd, AHB_OKAY, "STATUS with bit 1 at 0");
+        ahb_expect_error(1'b1, REG_STATUS, 32'h0000_0002, 3'd0, "byte write to STATUS");
+        ahb_expect_error(1'b1, REG_STATUS, 32'h0000_0002, 3'd1, "halfword write to STATUS");
+        ahb_read_check(first_entry, 32'h0000_0111, "RECIP[1] read after the STATUS write");
+        ahb_read_check(REG_STATUS, 32'h3, "STATUS after a write with bit 1 at 0");
+        wait_results("jobs of the first refusal");
+        ahb_read_check(REG_STATUS, 32'h2, "STATUS once the jobs are done");
+
+        // idle RECIP write still accepted, flag kept over it and over a fabric reset
+        ahb_write(first_entry, 32'h0000_0555, AHB_OKAY, "RECIP[1] while idle after a refusal");
+        ahb_read_check(first_entry, 32'h0000_0555, "RECIP[1] written while idle after a refusal");
+        ahb_read_check(REG_STATUS, 32'h2, "STATUS after an accepted RECIP write");
+        fabric_reset_pulse(0.13, 3);
+        ahb_read_check(REG_STATUS, 32'h2, "STATUS after a fabric reset");
+
+        // write one to clear
+        ahb_write(REG_STATUS, 32'h0000_0002, AHB_OKAY, "STATUS with bit 1 at 1");
+        ahb_read_check(REG_STATUS, 32'h0, "STATUS after a write with bit 1 at 1");
+        ahb_write(REG_STATUS, 32'h0000_0002, AHB_OKAY, "STATUS with bit 1 at 1, flag clear");
+        ahb_read_check(REG_STATUS, 32'h0, "STATUS after a second clearing write");
+
+        // a result waiting in the queue leaves no job unfinished
+        res_mode = RES_HOLD;
+        submit_absent_job(6'h15);
+        wait (res_valid === 1'b1);
+        ahb_write(last_entry, 32'h0000_0aaa, AHB_OKAY, "RECIP[63] with a result waiting");
+        ahb_read_check(REG_STATUS, 32'h0, "STATUS with a result waiting");
+        res_mode = RES_ALWAYS;
+        wait_results("job whose result waited");
+
+        // RECIP writes racing a job's acceptance and its result, each ending ERROR exactly when it sets the flag
+        refusals = 0;
+        for (int lead = 0; lead < 60; lead += 3) begin
+            recip_writes_around_job(lead, last_entry, refusals);
+        end
+        expect_true("registers", refusals > 0, "no RECIP write was refused around the short jobs");
+        $display("RECIP writes around short jobs: %0d refused", refusals);
+        ahb_write(last_entry, 32'h0000_0fff, AHB_OKAY, "RECIP[63] restored");
+
+        // refusal and clear in consecutive transfers, both orders, at the top entry
+        submit_job(2, 8'h00, 1'b0);
+        submit_job(3, 8'h00, 1'b0);
+        wait_busy("refusal and clear in consecutive transfers", busy);
+        refusal_and_clear(1'b0, last_entry, "refusal, then a clearing write");
+        refusal_and_clear(1'b1, last_entry, "clearing write, then a refusal");
+        ahb_write(REG_STATUS, 32'hffff_ffff, AHB_OKAY, "STATUS with every bit at 1 while busy");
+        ahb_read_check(REG_STATUS, 32'h1, "STATUS cleared while busy");
+        ahb_write(12'h1fd, 32'h0000_0888, AHB_ERROR, "word write to 0x1FD while busy");
+        ahb_read_check(REG_STATUS, 32'h3, "STATUS after a refused write to 0x1FD");
+        ahb_write(REG_STATUS, 32'h0000_0002, AHB_OKAY, "STATUS cleared after the write to 0x1FD");
+        ahb_write(last_entry, 32'h0000_0777, AHB_ERROR, "RECIP[63] while busy, flag clear");
+        ahb_read_check(REG_STATUS, 32'h3, "STATUS set again while busy");
+        wait_results("jobs of the consecutive transfers");
+        ahb_read_check(last_entry, 32'h0000_0fff, "RECIP[63] after its refused writes");
+        ahb_read_check(REG_STATUS, 32'h2, "STATUS before the core reset");
+
+        // cleared by a core reset, not set by a RECIP write in core reset
+        ahb_in_core_reset();
+        ahb_read_check(REG_STATUS, 32'h0, "STATUS after a core reset");
+
+        // a job on the reloaded tables
+        write_case_tables(1'b0);
+        submit_job(4, 8'h00, 1'b0);
+        wait_results("job after the RECIP_REFUSED checks");
+        ahb_read_check(REG_STATUS, 32'h0, "STATUS after the last job");
+
+        // a refusal as the last access before a short core reset with the bus idle, then a job
+        submit_job(5, 8'h00, 1'b0);
+        wait_busy("refusal before a short core reset", busy);
+        ahb_write(last_entry, 32'h0000_0999, AHB_ERROR, "RECIP[63] before a short core reset");
+        @(posedge clk);
+        #(clk_period_ns * 0.3);
+        rst_n = 1'b0;
+        repeat (3) @(posedge clk);
+        #(drive_ns);
+        rst_n = 1'b1;
+        wait_ready_after_reset("short core reset after a refusal");
+        submit_absent_job(6'h2a);
+        wait_results("job after a short core reset");
+        ahb_read_check(REG_STATUS, 32'h0, "STATUS after a refusal, a short core reset and a job");
+    endtask
+
     // reset with clk stopped
     task automatic stopped_clock_reset();
         @(posedge clk);
@@ -1507,6 +1732,7 @@
         ahb_expect_error(1'b0, REG_LAMBDA, 32'h0, 3'd2, "in core reset");
         ahb_expect_error(1'b1, REG_LAMBDA, 32'h0000_2468, 3'd2, "in core reset");
         ahb_expect_error(1'b0, REG_STATUS, 32'h0, 3'd2, "in core reset");
+        ahb_expect_error(1'b1, REG_STATUS, 32'h0000_0002, 3'd2, "in core reset");
         ahb_expect_error(1'b1, REG_RECIP + 12'd12, 32'h0000_0777, 3'd2, "in core reset");
         @(posedge clk);
         #(drive_ns);
@@ -2151,7 +2377,12 @@
             "outoftile": test_outoftile();
             "frac40": test_frac40();
             "fills": test_fills();
-            "tables": test_tables();
+            // the sign-off bench takes twelve runs at most, so it reaches the RECIP_REFUSED checks through this run
+            "tables": begin
+                test_tables();
+                test_recip_refused();
+            end
+            "recip_refused": test_recip_refused();
             "core_reset": test_core_reset();
             "fabric_reset": test_fabric_reset();
             default: fail("bench", $sformatf("unknown test %s", test_name));
