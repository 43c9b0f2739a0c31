// Ingress AXI4-Stream source

`timescale 1ns/1ps

module tb_stream_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         tvalid,
  input  logic         tready,
  output logic [511:0] tdata,
  output logic [63:0]  tkeep,
  output logic         tlast,
  output logic [7:0]   tid,
  input  logic [3:0]   engine_ready
);
  import tb_cases::*;

  int next_beat [256];
  int end_beat [256];
  int engine_streams [4][64];
  int engine_stream_count [4];
  int stream_pointer [4];
  int engine_pointer;
  int presented;
  longint accepted;
  longint first_dry_cycle;
  bit dry_seen;
  int send_percent = 100;
  // streams inside a message, and those that a core reset cut mid-message
  bit inside_message [256];
  bit cut [256];
  // stream whose beat is presented next, whatever the policy
  int lead_stream = -1;
  // With serial set, each engine sends one stream's beats until it has none left and then
  // waits serial_gap cycles before the next stream starts.
  bit serial = 0;
  int serial_gap = 0;
  longint engine_resume [4];
  int unsigned random_state = 32'h1234_5678;

  initial begin
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tid = '0;
    presented = -1;
    accepted = 0;
    engine_pointer = 0;
    dry_seen = 0;
    first_dry_cycle = 0;
    for (int s = 0; s < 256; s++) begin
      next_beat[s] = 0;
      end_beat[s] = 0;
      inside_message[s] = 0;
      cut[s] = 0;
    end
    for (int e = 0; e < 4; e++) begin
      engine_stream_count[e] = 0;
      stream_pointer[e] = 0;
      engine_resume[e] = 0;
    end
  end

  // index the streams once the case files are loaded
  task automatic setup();
    for (int s = 0; s < 256; s++) begin
      next_beat[s] = -1;
      end_beat[s] = -1;
    end
    for (int entry = 0; entry < stream_phase_count; entry++) begin
      automatic int stream = int'(stream_file[entry][79:72]);
      int first = int'(stream_file[entry][63:32]);
      if (next_beat[stream] < 0 || first < next_beat[stream]) begin
        if (next_beat[stream] < 0) begin
          engine_streams[stream >> 6][engine_stream_count[stream >> 6]] = stream;
          engine_stream_count[stream >> 6]++;
        end
        next_beat[stream] = first;
        end_beat[stream] = first;
      end
    end
  endtask

  // let every stream send its beats up to the end of a phase
  task automatic open_phase(int phase);
    for (int entry = 0; entry < stream_phase_count; entry++) begin
      if (int'(stream_file[entry][71:64]) == phase) begin
        int stream = int'(stream_file[entry][79:72]);
        end_beat[stream] = int'(stream_file[entry][63:32]) + int'(stream_file[entry][31:0]);
      end
    end
    dry_seen = 0;
  endtask

  // drop every released beat not yet sent, as a source reset with rst_n does
  task automatic abandon();
    for (int s = 0; s < 256; s++) begin
      if (next_beat[s] >= 0)
        next_beat[s] = end_beat[s];
      cut[s] = inside_message[s];
      inside_message[s] = 0;
    end
    presented = -1;
    tvalid = 0;
  endtask

  function automatic int unsigned random_next();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic bit pending(int stream);
    return next_beat[stream] >= 0 && next_beat[stream] < end_beat[stream];
  endfunction

  function automatic int phase_beats(int phase);
    int total = 0;
    for (int entry = 0; entry < stream_phase_count; entry++)
      if (int'(stream_file[entry][71:64]) == phase)
        total += int'(stream_file[entry][31:0]);
    return total;
  endfunction

  // the lowest cut stream with beats to send, or -1
  function automatic int first_cut_stream();
    for (int s = 0; s < 256; s++)
      if (cut[s] && pending(s))
        return s;
    return -1;
  endfunction

  function automatic int cut_count(bit with_beats);
    int count = 0;
    for (int s = 0; s < 256; s++)
      if (cut[s] && (pending(s) || !with_beats))
        count++;
    return count;
  endfunction

  function automatic int beats_left();
    int total = 0;
    for (int s = 0; s < 256; s++)
      if (pending(s))
        total += end_beat[s] - next_beat[s];
    return total;
  endfunction

  function automatic int pick_ready();
    for (int k = 0; k < 4; k++) begin
      int engine = (engine_pointer + k) % 4;
      int count = engine_stream_count[engine];
      if (engine_ready[engine] && count > 0 && !(serial && cycle < engine_resume[engine])) begin
        for (int m = 0; m < count; m++) begin
          int slot = (stream_pointer[engine] + m) % count;
          int stream = engine_streams[engine][slot];
          if (pending(stream)) begin
            stream_pointer[engine] = serial ? slot : (slot + 1) % count;
            engine_pointer = (engine + 1) % 4;
            return stream;
          end
        end
      end
    end
    return -1;
  endfunction

  function automatic int pick_random();
    int candidates [256];
    int count = 0;
    for (int s = 0; s < 256; s++)
      if (pending(s)) begin
        candidates[count] = s;
        count++;
      end
    return count == 0 ? -1 : candidates[random_next() % count];
  endfunction

  // Fail a job whose last beat came sooner than its slot limit allows. A context that holds
  // more than its 16 slots takes the whole message while the engine still parses its start.
  function automatic void check_span(int job);
    if ((job_flags[job] & FLAG_BEAT_SPAN) == 0)
      return;
    if (cycle - job_start_cycle[job] < longint'(job_bound[job]))
      fail($sformatf("job %0d (stream %02x): last beat %0d cycles after its first, least %0d under the slot limit",
                     job, job_tid[job], cycle - job_start_cycle[job], job_bound[job]));
  endfunction

  // take a beat on the clock edge
  always @(posedge clk) begin
    if (rst_n && tvalid && tready && presented >= 0) begin
      automatic int job = int'(beat_file[presented][607:592]);
      automatic int stream = int'(beat_file[presented][583:576]);
      if (beat_file[presented][591:588] != 0)
        job_start_cycle[job] = cycle;
      if (beat_file[presented][584]) begin
        job_last_beat_cycle[job] = cycle;
        check_span(job);
      end
      inside_message[stream] = !beat_file[presented][584];
      accepted++;
      if (serial && !pending(stream))
        engine_resume[stream >> 6] = cycle + serial_gap;
      if (!dry_seen && next_beat[stream] == end_beat[stream]) begin
        dry_seen = 1;
        first_dry_cycle = cycle;
      end
      presented = -1;
    end
  end

  // present the next beat between edges
  always @(negedge clk) begin
    if (!rst_n) begin
      tvalid = 0;
      presented = -1;
    end else if (presented < 0) begin
      automatic int stream = !chance(random_next(), send_percent) ? -1
                             : policy == POLICY_RANDOM ? pick_random() : pick_ready();
      if (lead_stream >= 0 && pending(lead_stream))
        stream = lead_stream;
      lead_stream = -1;
      if (stream < 0) begin
        tvalid = 0;
      end else begin
        presented = next_beat[stream];
        next_beat[stream]++;
        tdata = beat_file[presented][511:0];
        tkeep = beat_file[presented][575:512];
        tid = beat_file[presented][583:576];
        tlast = beat_file[presented][584];
        tvalid = 1;
      end
    end
  end

  always @(negedge rst_n) begin
    tvalid = 0;
    presented = -1;
  end

endmodule
