// DATAPATH RUNS: ADC FRAMES, HOST SCRIPT, CHECKS AGAINST THE MODEL

localparam integer WORKLOAD_FRAMES = 4096;
localparam integer WORKLOAD_LINES = 1024;
localparam integer WORKLOAD_GROUP_LINES = 1024;
localparam integer WORKLOAD_LATE_FRAMES = 4;

localparam logic [7:0] WORKLOAD_WRITE = 8'h01;
localparam logic [7:0] WORKLOAD_READ_MASKED = 8'h02;
localparam logic [7:0] WORKLOAD_READ64 = 8'h03;
localparam logic [7:0] WORKLOAD_READ64_ANY = 8'h04;
localparam logic [7:0] WORKLOAD_START_ADC = 8'h05;
localparam logic [7:0] WORKLOAD_WAIT_STATUS = 8'h06;
localparam logic [7:0] WORKLOAD_FIGURE = 8'h07;
localparam logic [7:0] WORKLOAD_WAIT = 8'h08;
localparam logic [7:0] WORKLOAD_STOP_ADC = 8'h09;
localparam logic [7:0] WORKLOAD_PROBE_WRITE = 8'h0a;
localparam logic [7:0] WORKLOAD_PROBE_READ = 8'h0b;
localparam logic [7:0] WORKLOAD_PROBE_VERDICT = 8'h0c;
localparam logic [7:0] WORKLOAD_END = 8'hff;

logic [127:0] workload_adc_frames [0:WORKLOAD_FRAMES-1];  // {lane 7, ..., lane 0}
logic [119:0] workload_script [0:WORKLOAD_LINES-1];       // {op, frame, address, data}
logic [79:0] workload_groups [0:WORKLOAD_GROUP_LINES-1];  // {group, value}

integer workload_frame = -1;       // ADC frame being converted
integer workload_frame_count = 0;
integer workload_adc_cycle = 0;
logic workload_adc_cnv_last = 1'b0;
logic [127:0] workload_adc_sample = '0;

initial adc_data = 8'h00;

// ADC MODEL
// The lanes change on the falling edge, half a cycle after the rising edge that
// sampled the previous bit, so the bit is stable around the edge ending cycle 8 + k.
always @(negedge adc_clk) begin
  if (adc_cnv && !workload_adc_cnv_last) begin
    workload_frame = workload_frame + 1;
    workload_adc_cycle = 0;
    if (workload_frame < workload_frame_count) begin
      workload_adc_sample = workload_adc_frames[workload_frame];
    end else begin
      workload_adc_sample = '0;
    end
  end else begin
    workload_adc_cycle = workload_adc_cycle + 1;
  end
  workload_adc_cnv_last = adc_cnv;

  if (workload_adc_cycle >= 8 && workload_adc_cycle <= 23) begin
    for (integer lane = 0; lane < 8; lane = lane + 1) begin
      adc_data[lane] = workload_adc_sample[16 * lane + 23 - workload_adc_cycle];
    end
  end else begin
    adc_data = 8'h00;
  end
end

// CHECK REPORT
task automatic workload_fail(input integer line, input string what);
  failures = failures + 1;
  $display("BENCH FAIL %0t ns script line %0d: %s", $realtime, line + 2, what);
endtask

task automatic workload_check(input integer line, input bit ok, input string what);
  if (ok) begin
    passes = passes + 1;
  end else begin
    workload_fail(line, what);
  end
endtask

// FRAME WAIT
task automatic workload_wait_frame(input integer line, input integer frame, input bit on_time);
  wait (workload_frame >= frame);
  if (on_time && workload_frame > frame + WORKLOAD_LATE_FRAMES) begin
    workload_fail(line, $sformatf("issued at ADC frame %0d, scheduled for %0d", workload_frame, frame));
  end
endtask

// HISTORY WRITE PROBES
// A probe writes a history entry's high word, then its low word a set time
// after the start of ADC frame n - 10, where frame n completes the chip that
// the entry accumulates. The read-back after the job must show the write
// wholly after the accumulation (the written value) or wholly before it (the
// written value plus the chip sum, given by the script). The verdict wants
// both outcomes, and the sweep to reach past the last write that came
// before its job by the given span, so that it crossed the whole job.
logic [63:0] probe_written = '0;
integer      probe_delay = 0;
integer      probe_before = 0;
integer      probe_after = 0;
integer      probe_last_before = -1;
integer      probe_first_after = -1;
integer      probe_last_after = -1;

task automatic workload_probe_write(input integer line, input logic [31:0] frame, input logic [15:0] address,
                                    input logic [63:0] data);
  integer target;
  target = frame[15:0];
  probe_delay = frame[31:16];
  probe_written = data;
  workload_wait_frame(line, target - 16, 1);
  spi_write(address[14:0] + 15'd1, data[63:32]);
  workload_wait_frame(line, target - 10, 1);
  #(probe_delay * 1.0);
  spi_write(address[14:0], data[31:0]);
endtask

task automatic workload_probe_read(input integer line, input logic [31:0] frame, input logic [15:0] address,
                                   input logic [63:0] sum_value);
  logic [63:0] value;
  workload_wait_frame(line, frame, 1);
  workload_read64(address, value);
  if (value == probe_written) begin
    $display("history probe at %0d ns: after the job", probe_delay);
    probe_after = probe_after + 1;
    if (probe_first_after < 0 || probe_delay < probe_first_after) probe_first_after = probe_delay;
    if (probe_delay > probe_last_after) probe_last_after = probe_delay;
    passes = passes + 1;
  end else if (value == sum_value) begin
    $display("history probe at %0d ns: before the job", probe_delay);
    probe_before = probe_before + 1;
    if (probe_delay > probe_last_before) probe_last_before = probe_delay;
    passes = passes + 1;
  end else begin
    workload_fail(line, $sformatf("history entry at %h read %h after a write of %h issued %0d ns in: neither the write (after the job) nor %h (before it)",
                                  address, value, probe_written, probe_delay, sum_value));
  end
endtask

task automatic workload_probe_verdict(input integer line, input integer span);
  $display("history probes: %0d wholly before the job, %0d wholly after; last before at %0d ns, afters from %0d to %0d ns",
           probe_before, probe_after, probe_last_before, probe_first_after, probe_last_after);
  workload_check(line, probe_before > 0 && probe_after > 0 && probe_last_after >= probe_last_before + span,
                 $sformatf("history probes do not cross a whole job: %0d before, %0d after, last before %0d ns, last after %0d ns, span %0d ns",
                           probe_before, probe_after, probe_last_before, probe_last_after, span));
endtask

// 64-BIT WINDOW READ
task automatic workload_read64(input logic [15:0] address, output logic [63:0] value);
  logic [31:0] low;
  logic [31:0] high;
  spi_read(address[14:0], low);
  spi_read(address[14:0] + 15'd1, high);
  value = {high, low};
endtask

// SCRIPT
task automatic workload_execute(input string folder);
  logic [7:0] op;
  logic [31:0] frame;
  logic [15:0] address;
  logic [63:0] data;
  logic [31:0] word;
  logic [63:0] value;
  logic [31:0] busy;
  logic [31:0] chips;
  logic [63:0] figure;
  bit found;
  bit done;
  integer line;
  integer checks;

  workload_script[0] = '0;
  $readmemh({folder, "/script.hex"}, workload_script);
  $readmemh({folder, "/adc.hex"}, workload_adc_frames);
  $readmemh({folder, "/groups.hex"}, workload_groups);
  checks = 0;
  done = 0;

  for (line = 0; line < WORKLOAD_LINES && !done; line = line + 1) begin
    {op, frame, address, data} = workload_script[line];
    case (op)
      WORKLOAD_WRITE: begin
        if (frame != 0) begin
          workload_wait_frame(line, frame, 1);
        end
        spi_write(address[14:0], data[31:0]);
      end

      WORKLOAD_READ_MASKED: begin
        spi_read(address[14:0], word);
        checks = checks + 1;
        workload_check(line, (word & data[63:32]) == data[31:0],
                       $sformatf("address %h read %h, expected %h under mask %h", address, word, data[31:0], data[63:32]));
      end

      WORKLOAD_READ64: begin
        workload_read64(address, value);
        checks = checks + 1;
        workload_check(line, value == data, $sformatf("entry at %h read %h, expected %h", address, value, data));
      end

      WORKLOAD_READ64_ANY: begin
        if (frame != 0) begin
          workload_wait_frame(line, frame, 1);
        end
        workload_read64(address, value);
        checks = checks + 1;
        found = 0;
        for (integer index = 0; index < WORKLOAD_GROUP_LINES; index = index + 1) begin
          if (workload_groups[index][79:64] == data[15:0] && workload_groups[index][63:0] == value) begin
            found = 1;
          end
        end
        workload_check(line, found,
                       $sformatf("entry at %h read %h, not among the values of group %0d", address, value, data[15:0]));
      end

      WORKLOAD_START_ADC: begin
        workload_frame_count = data[31:0];
        workload_frame = -1;
        adc_clock_run = 1'b1;
      end

      WORKLOAD_STOP_ADC: begin
        adc_clock_run = 1'b0;
      end

      WORKLOAD_WAIT: begin
        workload_wait_frame(line, frame, 0);
      end

      WORKLOAD_WAIT_STATUS: begin
        found = 0;
        while (!found) begin
          spi_read(15'h0002, word);
          if ((word & data[31:0]) != 0) begin
            found = 1;
          end else if (workload_frame > frame) begin
            workload_fail(line, $sformatf("STATUS %h at ADC frame %0d, bits %h not set", word, workload_frame, data[31:0]));
            found = 1;
          end
        end
      end

      WORKLOAD_FIGURE: begin
        spi_read(15'h0016, busy);
        spi_read(15'h0015, chips);
        if (chips == 0) begin
          workload_fail(line, "no chips served");
        end else begin
          figure = ({32'd0, busy} * 64'd96 + {32'd0, chips} - 64'd1) / {32'd0, chips};
          $display("FIGURE sweep_cycles %0d", figure);
          $display("workload: %0d busy cycles for %0d chips", busy, chips);
          // A job takes at least its 4-cycle switch and 200 reads, and 96
          // jobs must fit in one chip period of 200 frames to avoid overruns.
          checks = checks + 1;
          workload_check(line, {32'd0, busy} >= 64'd204 * {32'd0, chips} && figure <= 64'd200 * 64'd118,
                         $sformatf("BUSY_CYCLES %0d for %0d chips, expected at least 204 a chip and at most %0d for 96 chips",
                                   busy, chips, 200 * 118));
        end
      end

      WORKLOAD_PROBE_WRITE: begin
        workload_probe_write(line, frame, address, data);
      end

      WORKLOAD_PROBE_READ: begin
        workload_probe_read(line, frame, address, data);
        checks = checks + 1;
      end

      WORKLOAD_PROBE_VERDICT: begin
        workload_probe_verdict(line, data[31:0]);
        checks = checks + 1;
      end

      WORKLOAD_END: begin
        done = 1;
      end

      default: begin
        workload_fail(line, $sformatf("unknown script operation %h in %s/script.hex", op, folder));
        done = 1;
      end
    endcase
  end

  if (!done) begin
    workload_fail(line, "script has no end");
  end
  $display("%s: %0d checks, %0d failures", folder, checks, failures);
endtask

// RUNS
task automatic run_workload;
  workload_execute("tests/cases/workload");
endtask

task automatic run_fullscale;
  workload_execute("tests/cases/fullscale");
endtask

task automatic run_meeting;
  workload_execute("tests/cases/meeting");
endtask

task automatic run_doppler;
  workload_execute("tests/cases/doppler");
endtask

task automatic run_hostwrite;
  workload_execute("tests/cases/hostwrite");
endtask
