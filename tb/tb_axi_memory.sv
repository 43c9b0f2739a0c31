// AXI4 write slave, host memory and scoreboard

`timescale 1ns/1ps

module tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp
);
  import tb_cases::*;

  typedef struct {
    logic [39:0] address;
    logic [1:0]  id;
  } address_beat_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
  } data_beat_t;

  typedef struct {
    longint       due;
    logic [1:0]   response;
    int           key;
    logic [511:0] data;
    logic [63:0]  strobe;
    int           held_job;
    logic [3:0][15:0] record_jobs;
  } response_t;

  localparam logic [15:0] NO_JOB = 16'hFFFF;
  localparam int HOLD_LIMIT = 3000;
  localparam int HOLD_QUIET = 64;

  // settings, changed by the test
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int latency_min = 20;
  int latency_max = 20;
  int exokay_percent = 0;
  int stall_period = 0;
  int stall_length = 0;
  int w_stall_period = 0;
  int w_stall_length = 0;
  int hold_period = 0;
  int hold_length = 0;

  // generator states, one for each edge's process
  int unsigned response_random = 32'h2545_F491;
  int unsigned ready_random = 32'h9E37_79B9;

  function automatic int unsigned response_draw();
    response_random = xorshift(response_random);
    return response_random;
  endfunction

  function automatic int unsigned ready_draw();
    ready_random = xorshift(ready_random);
    return ready_random;
  endfunction

  address_beat_t address_queue [$];
  data_beat_t data_queue [$];
  response_t responses [4][$];

  // host memory: committed lines, and the bytes ever committed
  logic [511:0] memory [int];
  logic [63:0] written [int];

  logic previous_awvalid;
  logic previous_awready;
  logic [39:0] previous_awaddr;
  logic [1:0] previous_awid;
  logic previous_wvalid;
  logic previous_wready;
  logic [511:0] previous_wdata;
  logic [63:0] previous_wstrb;
  longint responses_sent;
  bit response_taken;

  // holds of a job's data responses, by held job
  longint hold_start [int];
  bit hold_released [int];
  int release_writes [int];
  // writes to each line, by line key
  int line_writes [int];
  int quiet_cycles = 0;
  int most_unanswered [4] = '{default: 0};

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    previous_awvalid = 0;
    previous_wvalid = 0;
    previous_awready = 0;
    previous_wready = 0;
    previous_awaddr = '0;
    previous_awid = '0;
    previous_wdata = '0;
    previous_wstrb = '0;
    responses_sent = 0;
    response_taken = 0;
  end

  function automatic logic [7:0] host_byte(int tid, int unsigned offset, output bit valid);
    int key = line_key(tid, offset);
    valid = 0;
    if (!written.exists(key))
      return 8'h00;
    valid = written[key][offset % 64];
    return memory[key][8 * (offset % 64) +: 8];
  endfunction

  // compare a job's host bytes with the model's
  function automatic int check_data(int job, bit report);
    int mismatches = 0;
    int tid = job_tid[job];
    bit poisoned = (job_flags[job] & (FLAG_POISON_SLVERR | FLAG_POISON_DECERR)) != 0;
    for (int w = job_first_write[job]; w < job_first_write[job] + job_write_count[job]; w++) begin
      int unsigned offset = write_file[w][103:80];
      int unsigned count = write_file[w][79:64];
      for (int unsigned i = 0; i < count; i++) begin
        bit valid;
        logic [7:0] expected;
        logic [7:0] actual;
        if (poisoned && ((offset + i) & ~32'h3F) == job_poison_line[job])
          continue;
        expected = write_file[w][111:104] == 8'h01 ? write_file[w][8 * i +: 8]
                   : message_byte(job, int'(write_file[w][63:0]) + i);
        actual = host_byte(tid, offset + i, valid);
        if (!valid || actual !== expected) begin
          mismatches++;
          if (report && mismatches <= 4)
            fail($sformatf("job %0d (stream %02x tag %08x): host byte %05x is %s, expected %02x",
                           job, tid, job_tag[job], offset + i,
                           valid ? $sformatf("%02x", actual) : "not written", expected));
        end
      end
    end
    if (report && mismatches > 4)
      fail($sformatf("job %0d: %0d host bytes wrong in all", job, mismatches));
    return mismatches;
  endfunction

  // a bounded job's record in time, counted from its first beat or the previous record of
  // its stream, whichever is later; every record after that of the previous job on its
  // stream, unless a core reset may have lost that job
  function automatic void check_timing(int job);
    int previous = job_previous[job];
    longint start = job_start_cycle[job];
    if (previous >= 0 && job_record_cycle[previous] > start)
      start = job_record_cycle[previous];
    if (previous >= 0 && !job_done[previous] && !(job_flags[previous] & FLAG_MAY_BE_LOST))
      fail($sformatf("job %0d (stream %02x): record written before that of job %0d, ahead of it on the stream",
                     job, job_tid[job], previous));
    job_elapsed[job] = start < 0 ? -1 : cycle - start;
    if (job_bound[job] > 0 && !(job_flags[job] & FLAG_BEAT_SPAN)
        && (start < 0 || cycle - start > longint'(job_bound[job])))
      fail($sformatf("job %0d (stream %02x): record %0d cycles after its start, bound %0d",
                     job, job_tid[job], cycle - start, job_bound[job]));
    if (job_flags[job] & FLAG_WATCH) begin
      $display("cycle %0d: job %0d wrote offset %05x twice; the line went out %0d times before the record, %0d of them with the first value",
               cycle, job, job_watch_offset[job], job_watch_writes[job], job_watch_first_seen[job]);
      if (job_watch_first_seen[job] == 0)
        note($sformatf("job %0d: no eviction between its two writes of offset %05x, so that case was not exercised",
                       job, job_watch_offset[job]));
    end
  endfunction

  function automatic void check_record(int job, logic [127:0] record);
    int unsigned status = record[63:32];
    if (job_done[job]) begin
      fail($sformatf("job %0d: second completion record", job));
      return;
    end
    job_done[job] = 1;
    if (!(job_flags[job] & FLAG_MAY_BE_LOST))
      phase_open[job_phase[job]]--;
    job_record_cycle[job] = cycle;
    job_record_decoded[job] = record[95:64];
    records_seen++;
    check_timing(job);

    if (record[31:0] !== job_tag[job] || status !== job_status[job])
      fail($sformatf("job %0d (stream %02x): record tag %08x status %08x, expected %08x %08x",
                     job, job_tid[job], record[31:0], status, job_tag[job], job_status[job]));
    if (record[95:64] !== job_decoded[job] || record[127:96] !== job_free[job]) begin
      string text = $sformatf("job %0d (stream %02x status %08x): record decoded %0d free %05x, model %0d %05x",
                              job, job_tid[job], status, record[95:64], record[127:96],
                              job_decoded[job], job_free[job]);
      if (job_flags[job] & FLAG_RECORD_EXACT)
        fail(text);
      else if ((job_flags[job] & FLAG_DECODED_EXACT) && record[95:64] !== job_decoded[job])
        fail(text);
      else
        note({text, " (not fixed by the specification for this status)"});
    end
    void'(check_data(job, 1));
  endfunction

  // one AW paired with its W beat
  function automatic void accept_write(address_beat_t address, data_beat_t beat);
    int tid = int'(address.address[27:20]);
    int unsigned offset = {12'd0, address.address[19:0]};
    int key = line_key(tid, offset);
    logic [63:0] allowed = footprint.exists(key) ? footprint[key] : 64'd0;
    response_t response;

    axi_writes++;
    line_writes[key] = (line_writes.exists(key) ? line_writes[key] : 0) + 1;
    if (address.address[39:28] != expected_base[11:0] || address.address[5:0] != 0)
      fail($sformatf("write to %010x: not a line of OUT_BASE %03x", address.address, expected_base));
    if (address.id != tid[7:6])
      fail($sformatf("write to %010x has awid %0d, not its engine", address.address, address.id));
    if ((beat.strobe & ~allowed) != 0)
      fail($sformatf("write to stream %02x offset %05x strobes %016x outside every job's bytes (%016x)",
                     tid, offset, beat.strobe, allowed));

    // a completion record is checked against what the host has been answered for
    response.record_jobs = {4{NO_JOB}};
    for (int q = 0; q < 4; q++) begin
      int slot_key = offset_key(tid, offset + 16 * q);
      if (beat.strobe[16 * q +: 16] != 0 && record_owner.exists(slot_key)) begin
        if (beat.strobe[16 * q +: 16] != 16'hFFFF) begin
          fail($sformatf("partial write of the completion record at stream %02x offset %05x",
                         tid, offset + 16 * q));
        end else begin
          check_record(record_owner[slot_key], beat.data[128 * q +: 128]);
          response.record_jobs[q] = 16'(record_owner[slot_key]);
        end
      end
    end

    // writes that a directed case follows
    if (watch_line.exists(key)) begin
      int job = watch_line[key];
      int unsigned place = job_watch_offset[job] % 64;
      if (!job_done[job]) begin
        job_watch_writes[job]++;
        if (beat.strobe[place +: 4] == 4'hF && beat.data[8 * place +: 32] == job_watch_value[job])
          job_watch_first_seen[job]++;
      end
    end
    if (release_line.exists(key))
      release_writes[release_line[key]] = (release_writes.exists(release_line[key])
                                           ? release_writes[release_line[key]] : 0) + 1;
    response.held_job = held_line.exists(key) ? held_line[key] : -1;

    response.due = cycle + longint'(random_range(response_draw(), latency_min, latency_max));
    response.response = poison_response.exists(key) ? poison_response[key]
                        : (chance(response_draw(), exokay_percent) ? 2'b01 : 2'b00);
    response.key = key;
    response.data = beat.data;
    response.strobe = beat.strobe;
    responses[address.id].push_back(response);
  endfunction

  function automatic void commit(response_t response);
    logic [511:0] line = memory.exists(response.key) ? memory[response.key] : '0;
    logic [63:0] mask = written.exists(response.key) ? written[response.key] : '0;

    // count answered records as JOBS and ERRORS do
    for (int q = 0; q < 4; q++)
      if (response.record_jobs[q] != NO_JOB) begin
        int job = int'(response.record_jobs[q]);
        int engine = job_tid[job] >> 6;
        records_since_reset[engine]++;
        if (job_status[job][7:4] != 0 || response.response[1]) begin
          error_records_since_reset[engine]++;
          error_records_since_clear[engine]++;
        end
        if (response.response[1])
          $display("cycle %0d: record of job %0d (stream %02x) answered with %s", cycle, job,
                   job_tid[job], response.response == 2'b10 ? "SLVERR" : "DECERR");
        else if (job_flags[job] & FLAG_RECORD_FAILS)
          fail($sformatf("job %0d: record answered OKAY on a line that always fails", job));
      end

    if (response.response[1])
      return;
    for (int i = 0; i < 64; i++)
      if (response.strobe[i])
        line[8 * i +: 8] = response.data[8 * i +: 8];
    memory[response.key] = line;
    written[response.key] = mask | response.strobe;
  endfunction

  function automatic void forget();
    address_queue.delete();
    data_queue.delete();
    for (int id = 0; id < 4; id++)
      responses[id].delete();
    awready = 0;
    wready = 0;
    bvalid = 0;
    response_taken = 0;
  endfunction

  // handshakes on the clock edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (previous_awvalid && !previous_awready
          && (!awvalid || awaddr !== previous_awaddr || awid !== previous_awid))
        fail("AW changed or dropped before awready");
      if (previous_wvalid && !previous_wready
          && (!wvalid || wdata !== previous_wdata || wstrb !== previous_wstrb))
        fail("W changed or dropped before wready");

      // pair before committing: a record must follow the answers to its data
      if (awvalid && awready) begin
        if (awlen != 0 || awsize != 3'd6 || awburst != 2'd1)
          fail($sformatf("AW to %010x: awlen %0d awsize %0d awburst %0d", awaddr, awlen, awsize,
                         awburst));
        address_queue.push_back('{awaddr, awid});
      end
      if (wvalid && wready) begin
        if (!wlast)
          fail("W beat without wlast");
        data_queue.push_back('{wdata, wstrb});
      end
      while (address_queue.size() > 0 && data_queue.size() > 0)
        accept_write(address_queue.pop_front(), data_queue.pop_front());
      for (int id = 0; id < 4; id++)
        if (responses[id].size() > most_unanswered[id])
          most_unanswered[id] = responses[id].size();

      if (bvalid && bready) begin
        commit(responses[bid].pop_front());
        responses_sent++;
        response_taken = 1;
      end
    end
    quiet_cycles = (awvalid || wvalid) ? 0 : quiet_cycles + 1;
    previous_awvalid = rst_n && awvalid;
    previous_awready = awready;
    previous_awaddr = awaddr;
    previous_awid = awid;
    previous_wvalid = rst_n && wvalid;
    previous_wready = wready;
    previous_wdata = wdata;
    previous_wstrb = wstrb;
  end

  function automatic bit stalled(int period, int length, int phase);
    return period > 0 && ((cycle + phase) % period) < length;
  endfunction

  // A held job's data responses wait until the job behind it on its stream has taken its
  // last beat, has evicted what does not fit the engine's 16 lines, and the write port has
  // gone quiet. Its context must not wait for the held job's responses.
  function automatic bit held(int job);
    int next = job_next[job];
    int engine = job_tid[job] >> 6;
    int writes;
    int needed;
    if (job < 0 || hold_released.exists(job))
      return 0;
    if (!hold_start.exists(job)) begin
      hold_start[job] = cycle;
      $display("cycle %0d: responses of job %0d held until job %0d has written", cycle, job, next);
    end
    writes = release_writes.exists(next) ? release_writes[next] : 0;
    needed = job_data_lines[next] > 17 ? job_data_lines[next] - 16 : 1;
    if (job_last_beat_cycle[next] >= 0 && writes >= needed && quiet_cycles >= HOLD_QUIET) begin
      $display("cycle %0d: responses of job %0d released after %0d writes of job %0d (%0d data lines), %0d writes of engine %0d unanswered",
               cycle, job, writes, next, job_data_lines[next], responses[engine].size(), engine);
      hold_released[job] = 1;
      return 0;
    end
    if (cycle - hold_start[job] > HOLD_LIMIT) begin
      fail($sformatf("job %0d stalled while the responses of job %0d were held for %0d cycles: %0d of its %0d data lines written (at least %0d needed), last beat %s, %0d writes of engine %0d unanswered (at most %0d earlier in the run)",
                     next, job, HOLD_LIMIT, writes, job_data_lines[next], needed,
                     job_last_beat_cycle[next] >= 0 ? "taken" : "not taken",
                     responses[engine].size(), engine, most_unanswered[engine]));
      hold_released[job] = 1;
      return 0;
    end
    if ((cycle - hold_start[job]) % 1000 == 0)
      $display("cycle %0d: responses of job %0d still held, %0d writes of job %0d, awvalid %b wvalid %b, %0d cycles quiet",
               cycle, job, writes, next, awvalid, wvalid, quiet_cycles);
    return 1;
  endfunction

  // ready and response between edges
  always @(negedge clk) begin
    if (!rst_n) begin
      forget();
    end else begin
      awready = chance(ready_draw(), aw_ready_percent)
                && !stalled(stall_period, stall_length, 0);
      wready = chance(ready_draw(), w_ready_percent)
               && !stalled(stall_period, stall_length, stall_period / 2)
               && !stalled(w_stall_period, w_stall_length, 0);
      if (response_taken) begin
        bvalid = 0;
        response_taken = 0;
      end
      if (!bvalid && !stalled(hold_period, hold_length, 0)) begin
        automatic int start = ready_draw() % 4;
        for (int k = 0; k < 4; k++) begin
          automatic int id = (start + k) % 4;
          if (!bvalid && responses[id].size() > 0 && responses[id][0].due <= cycle
              && !held(responses[id][0].held_job)) begin
            bvalid = 1;
            bid = id[1:0];
            bresp = responses[id][0].response;
          end
        end
      end
    end
  end

  always @(negedge rst_n)
    forget();

  // check every finished job again at the end, so that a late write to its bytes is seen
  function automatic void final_sweep();
    int bad = 0;
    for (int job = 0; job < job_count; job++)
      if (job_done[job] && check_data(job, 0) != 0) begin
        bad++;
        fail($sformatf("job %0d (stream %02x): host bytes changed after its record", job,
                       job_tid[job]));
      end
  endfunction

  function automatic int outstanding();
    return address_queue.size() + data_queue.size() + responses[0].size() + responses[1].size()
           + responses[2].size() + responses[3].size();
  endfunction

endmodule
