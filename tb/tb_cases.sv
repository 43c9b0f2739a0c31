// Bench case data and scoreboard state

`timescale 1ns/1ps

package tb_cases;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_JOBS = 2048;
  localparam int MAX_WRITES = 16384;
  localparam int MAX_DESCRIPTORS = 256;
  localparam int MAX_STREAM_PHASES = 2048;
  localparam int MAX_PRINTED_ERRORS = 25;

  localparam int FLAG_MAY_BE_LOST = 1;
  localparam int FLAG_POISON_SLVERR = 2;
  localparam int FLAG_POISON_DECERR = 4;
  localparam int FLAG_RECORD_EXACT = 8;
  localparam int FLAG_RECORD_FAILS = 16;
  localparam int FLAG_DECODED_EXACT = 32;
  localparam int FLAG_HOLD = 64;
  localparam int FLAG_WATCH = 128;
  localparam int FLAG_BEAT_SPAN = 256;

  localparam int POLICY_READY = 0;
  localparam int POLICY_RANDOM = 1;

  // files as written by model/gen_cases.py
  logic [607:0] beat_file [MAX_BEATS];
  logic [511:0] job_file [MAX_JOBS];
  logic [111:0] write_file [MAX_WRITES];
  logic [55:0] descriptor_file [MAX_DESCRIPTORS];
  logic [79:0] stream_file [MAX_STREAM_PHASES];
  logic [31:0] meta_file [5];

  int beat_count = 0;
  int job_count = 0;
  int write_count = 0;
  int descriptor_count = 0;
  int stream_phase_count = 0;

  // job table
  int job_tid [MAX_JOBS];
  int job_phase [MAX_JOBS];
  int job_flags [MAX_JOBS];
  int unsigned job_offset [MAX_JOBS];
  int unsigned job_tag [MAX_JOBS];
  int unsigned job_status [MAX_JOBS];
  int unsigned job_decoded [MAX_JOBS];
  int unsigned job_free [MAX_JOBS];
  int job_items [MAX_JOBS];
  int job_chunk_items [MAX_JOBS];
  int job_first_write [MAX_JOBS];
  int job_write_count [MAX_JOBS];
  int job_first_beat [MAX_JOBS];
  int job_bytes [MAX_JOBS];
  int unsigned job_poison_line [MAX_JOBS];
  int job_bound [MAX_JOBS];
  int unsigned job_watch_offset [MAX_JOBS];
  int unsigned job_watch_value [MAX_JOBS];
  int job_previous [MAX_JOBS];
  int job_next [MAX_JOBS];
  int job_data_lines [MAX_JOBS];

  // job progress
  bit job_done [MAX_JOBS];
  // records still expected in each phase
  int phase_open [256];
  longint job_start_cycle [MAX_JOBS];
  longint job_record_cycle [MAX_JOBS];
  int unsigned job_record_decoded [MAX_JOBS];
  longint job_last_beat_cycle [MAX_JOBS];
  longint job_elapsed [MAX_JOBS];
  int job_watch_writes [MAX_JOBS];
  int job_watch_first_seen [MAX_JOBS];

  // host bytes that some job writes, by {stream, line}
  logic [63:0] footprint [int];
  // job whose completion record sits at {stream, offset}
  int record_owner [int];
  // write response forced on {stream, line}
  logic [1:0] poison_response [int];
  // job whose data responses are held, by line; job whose writes release them, by line
  int held_line [int];
  int release_line [int];
  // job whose watched bytes are in a line
  int watch_line [int];

  // run state shared by the agents
  longint cycle = 0;
  int policy = 0;
  int unsigned expected_base = 0;
  int records_seen = 0;
  // records answered, as JOBS and ERRORS count them, and errors since IRQ_STATUS was cleared
  int records_since_reset [4] = '{default: 0};
  int error_records_since_reset [4] = '{default: 0};
  int error_records_since_clear [4] = '{default: 0};
  longint axi_writes = 0;

  int errors = 0;
  int notes = 0;

  // Xorshift step, independent of the simulator's seed. Every process that draws keeps a
  // state of its own, because the simulator orders the processes of one clock edge as it
  // likes, and a shared state would then give each build another sequence. The state goes
  // in and out by value, since Verilator 5.046 drops the updates of a variable that only an
  // inout argument writes.
  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(int unsigned draw, int percent);
    return (draw % 100) < percent;
  endfunction

  function automatic int random_range(int unsigned draw, int low, int high);
    return low + int'(draw % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED_ERRORS)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    notes++;
    if (notes <= MAX_PRINTED_ERRORS)
      $display("NOTE at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned job_field(int job, int field);
    return job_file[job][511 - 32 * field -: 32];
  endfunction

  function automatic int line_key(int tid, int unsigned offset);
    return (tid << 14) | int'(offset[19:6]);
  endfunction

  function automatic int offset_key(int tid, int unsigned offset);
    return (tid << 20) | int'(offset[19:0]);
  endfunction

  function automatic logic [7:0] message_byte(int job, int unsigned position);
    return beat_file[job_first_beat[job] + int'(position / 64)][8 * (position % 64) +: 8];
  endfunction

  function automatic void mark(int tid, int unsigned offset, int unsigned count);
    for (int unsigned i = 0; i < count; i++) begin
      int key = line_key(tid, offset + i);
      logic [63:0] mask = footprint.exists(key) ? footprint[key] : 64'd0;
      mask[(offset + i) % 64] = 1'b1;
      footprint[key] = mask;
    end
  endfunction

  int last_job_of_stream [256];
  bit lines_of_job [int];

  // read the case files of one run and index them
  function automatic void load(string test);
    string folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "meta.hex"}, meta_file);
    beat_count = meta_file[0];
    job_count = meta_file[1];
    write_count = meta_file[2];
    descriptor_count = meta_file[3];
    stream_phase_count = meta_file[4];
    if (beat_count == 0 || job_count == 0 || beat_count > MAX_BEATS || job_count > MAX_JOBS
        || write_count > MAX_WRITES || descriptor_count > MAX_DESCRIPTORS
        || stream_phase_count > MAX_STREAM_PHASES) begin
      fail($sformatf("case files of %s missing or too large", test));
      return;
    end
    $readmemh({folder, "beats.hex"}, beat_file, 0, beat_count - 1);
    $readmemh({folder, "jobs.hex"}, job_file, 0, job_count - 1);
    if (write_count > 0)
      $readmemh({folder, "writes.hex"}, write_file, 0, write_count - 1);
    $readmemh({folder, "desc.hex"}, descriptor_file, 0, descriptor_count - 1);
    $readmemh({folder, "streams.hex"}, stream_file, 0, stream_phase_count - 1);

    for (int stream = 0; stream < 256; stream++) begin
      last_job_of_stream[stream] = -1;
      phase_open[stream] = 0;
    end
    for (int job = 0; job < job_count; job++) begin
      int unsigned first = job_field(job, 0);
      job_tid[job] = int'(first[7:0]);
      job_phase[job] = int'(first[15:8]);
      job_flags[job] = int'(first[31:16]);
      job_offset[job] = job_field(job, 1);
      job_tag[job] = job_field(job, 2);
      job_status[job] = job_field(job, 3);
      job_decoded[job] = job_field(job, 4);
      job_free[job] = job_field(job, 5);
      job_items[job] = int'(job_field(job, 6));
      job_chunk_items[job] = int'(job_field(job, 7));
      job_first_write[job] = int'(job_field(job, 8));
      job_write_count[job] = int'(job_field(job, 9));
      job_first_beat[job] = int'(job_field(job, 10));
      job_bytes[job] = int'(job_field(job, 11));
      job_poison_line[job] = job_field(job, 12);
      job_bound[job] = int'(job_field(job, 13));
      job_watch_offset[job] = job_field(job, 14);
      job_watch_value[job] = job_field(job, 15);
      job_done[job] = 0;
      if (!(job_flags[job] & FLAG_MAY_BE_LOST))
        phase_open[job_phase[job]]++;
      job_start_cycle[job] = -1;
      job_record_cycle[job] = -1;
      job_last_beat_cycle[job] = -1;
      job_elapsed[job] = -1;
      job_watch_writes[job] = 0;
      job_watch_first_seen[job] = 0;
      job_next[job] = -1;
      job_previous[job] = last_job_of_stream[job_tid[job]];
      if (job_previous[job] >= 0)
        job_next[job_previous[job]] = job;
      last_job_of_stream[job_tid[job]] = job;

      // data lines of the job; a held job's lines, and those of the job behind it
      lines_of_job.delete();
      for (int w = job_first_write[job]; w < job_first_write[job] + job_write_count[job]; w++) begin
        int unsigned first_line = int'(write_file[w][103:80]) / 64;
        int unsigned last_line = (int'(write_file[w][103:80]) + int'(write_file[w][79:64]) - 1) / 64;
        for (int unsigned line = first_line; line <= last_line; line++)
          lines_of_job[line_key(job_tid[job], 64 * line)] = 1;
      end
      job_data_lines[job] = lines_of_job.num();
      foreach (lines_of_job[key]) begin
        if (job_flags[job] & FLAG_HOLD)
          held_line[key] = job;
        if (job_previous[job] >= 0 && (job_flags[job_previous[job]] & FLAG_HOLD))
          release_line[key] = job;
      end

      mark(job_tid[job], job_offset[job], 16);
      record_owner[offset_key(job_tid[job], job_offset[job])] = job;
      for (int w = job_first_write[job]; w < job_first_write[job] + job_write_count[job]; w++)
        mark(job_tid[job], int'(write_file[w][103:80]), int'(write_file[w][79:64]));
      if (job_flags[job] & (FLAG_POISON_SLVERR | FLAG_POISON_DECERR))
        poison_response[line_key(job_tid[job], job_poison_line[job])] =
          (job_flags[job] & FLAG_POISON_SLVERR) ? 2'b10 : 2'b11;
      if (job_flags[job] & FLAG_WATCH)
        watch_line[line_key(job_tid[job], job_watch_offset[job])] = job;
    end
    $display("loaded %s: %0d jobs, %0d beats, %0d expected writes, %0d descriptors", test,
             job_count, beat_count, write_count, descriptor_count);
  endfunction

endpackage
