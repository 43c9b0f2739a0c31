// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // Stuck-at cell for BIST tests. A run's case folder (tests/cases/NAME for +test=NAME) may
  // hold stuck_cells.txt, with one line of macro number, instance, word, bit and stuck value
  // per faulty cell. Without the plusarg or the file every cell works. Instance names are
  // compared without dots, brackets and escapes, so that an RTL path and the netlist name of
  // the same instance both match. The listed path's last level must end this instance's
  // name and its earlier levels must come before it in order, since a netlist simulation
  // can put a wrapper level between a hardened block and its cells.
  string       instance_name = $sformatf("%m");
  bit          stuck;
  logic [7:0]  stuck_word;
  logic [63:0] stuck_mask;
  logic [63:0] stuck_bits;

  // drop the separators of a hierarchical name
  function automatic string bare(string name);
    string result = "";
    for (int index = 0; index < name.len(); index++)
      if (name[index] != "." && name[index] != "[" && name[index] != "]" && name[index] != "\\"
          && name[index] != " ")
        result = $sformatf("%s%c", result, name[index]);
    return result;
  endfunction

  // match a listed path against this instance's name, level by level from the end
  function automatic bit names_this(string here, string path);
    string level;
    int    last;
    int    stop;
    int    found;
    stop = here.len();
    last = path.len();
    for (int index = path.len() - 1; index >= -1; index--) begin
      if (index == -1 || path[index] == ".") begin
        level = bare(path.substr(index + 1, last - 1));
        last = index;
        if (level.len() == 0 || level.len() > stop)
          return 0;
        if (stop == here.len()) begin
          if (here.substr(stop - level.len(), stop - 1) != level)
            return 0;
          stop = stop - level.len();
        end else begin
          found = -1;
          for (int start = stop - level.len(); start >= 0 && found < 0; start--)
            if (here.substr(start, start + level.len() - 1) == level)
              found = start;
          if (found < 0)
            return 0;
          stop = found;
        end
      end
    end
    return 1;
  endfunction

  // arm the line that names this instance
  initial begin
    string test;
    string line;
    string path;
    string here;
    int file;
    int macro;
    int word;
    int position;
    int value;
    stuck = 0;
    stuck_word = '0;
    stuck_mask = '0;
    stuck_bits = '0;
    here = bare(instance_name);
    if ($value$plusargs("test=%s", test)) begin
      file = $fopen({"tests/cases/", test, "/stuck_cells.txt"}, "r");
      if (file != 0) begin
        while (!stuck && $fgets(line, file) > 0) begin
          if ($sscanf(line, "%d %s %d %d %d", macro, path, word, position, value) == 5) begin
            if (names_this(here, path)) begin
              stuck = 1;
              stuck_word = 8'(word);
              stuck_mask = 64'd1 << position;
              stuck_bits = value != 0 ? stuck_mask : 64'd0;
              $display("%s: word %0d bit %0d stuck at %0d (macro %0d)", instance_name, word,
                       position, value != 0, macro);
            end
          end
        end
        $fclose(file);
      end
    end
  end

  // write, or read into the held output
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (stuck && addr_in == stuck_word) begin
        rd_out <= (memory[addr_in] & ~stuck_mask) | stuck_bits;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
