// Strip reader, read holding buffer, write-through and read-back, and control of the staging array.
// The reader takes tiles in issue order and reads each strip one line (four nozzle rows) per cycle into a
// three-line holding buffer. A line enters the staging once the strip ahead of it has sent out the beat that
// frees its blocks, and a finished strip then leaves one beat (a column pair) per cycle. Once the last strip of a
// tile is in the staging, the tile due next copies the word 0 of each row that lands into the staging and reads
// back the rows that landed earlier, in the blocks that the draining strip frees, so that its output can start as
// soon as it completes.
module pge_xpose (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [1:0]   group_allocated,
  input  logic [1:0]   group_complete,
  input  logic [3:0]   group_mask,
  input  logic [1:0]   group_last,
  input  logic [63:0]  landed_due,
  output logic         due_group,

  input  logic         write_enable,
  input  logic         write_group,
  input  logic [5:0]   write_row,
  input  logic [1:0]   write_beat,
  input  logic [63:0]  write_word,

  output logic         release_valid,
  output logic         release_group,
  output logic         readback_valid,
  output logic         readback_group,

  output logic         read_enable,
  output logic         read_group,
  output logic [3:0]   read_strip,
  output logic [3:0]   read_line,
  input  logic [255:0] read_data,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_mask,
  output logic         beat_last,
  output logic         mask_read,
  output logic [1:0]   mask_read_bank,
  output logic [7:0]   mask_read_addr,

  input  logic         dp_idle,
  input  logic         drained,
  output logic         xpose_empty,
  output logic         second_due
);

  typedef struct packed {
    logic [15:0] line;
    logic [3:0]  strip;
    logic [3:0]  rows;
    logic        readback;
    logic [1:0]  mask;
    logic        last;
  } line_info_t;

  // Reader
  logic        reader_busy;
  logic        reader_group;
  logic [3:0]  reader_strip;
  logic [3:0]  reader_line;
  logic [1:0]  reader_mask;
  logic        reader_last;
  logic [1:0]  group_full;
  logic        due_full;
  logic        due_allocated;
  logic        take;
  logic        read_issue;
  logic        current_group;
  logic [3:0]  current_strip;
  logic [3:0]  current_line;
  logic [1:0]  current_mask;
  logic        current_last;
  logic        last_read;
  logic [2:0]  lines_pending;
  logic        room;
  logic        readback_room;

  // Write-through and read-back
  logic        through_active;
  logic        through_start;
  logic        through_load;
  logic        through_valid;
  logic [15:0] through_line;
  logic [3:0]  through_rows;
  logic [63:0] through_word;
  logic [63:0] covered;
  logic [63:0] covered_set;
  logic [63:0] through_cover;
  logic [63:0] readback_cover;
  logic        covered_all;
  logic        through_used;
  logic        through_take;
  logic [63:0] need;
  logic [15:0] line_need;
  logic [15:0] line_need_q;
  logic [15:0] last_pick;
  logic [15:0] readback_candidates;
  logic [15:0] readback_pick;
  logic [3:0]  readback_pick_line;
  logic [3:0]  readback_pick_rows;
  logic        readback_go;
  logic [15:0] readback_hot;
  logic [3:0]  readback_line;
  logic [3:0]  readback_rows;

  // Line in flight and holding buffer
  logic         fetch_valid;
  line_info_t   fetch_info;
  logic [255:0] hold_data [3];
  line_info_t   hold_info [3];
  logic [1:0]   hold_count;
  logic [1:0]   hold_write_pointer;
  logic [1:0]   hold_read_pointer;
  line_info_t   head_info;
  logic         head_normal;
  logic         head_readback;
  logic         head_free;
  logic [15:0]  beats_passed;
  logic [15:0]  beat_at;
  logic         pop_now;
  logic         pop_on_take;
  logic         hold_pop;
  logic         line_count;

  // Staging write port
  logic         stage_write;
  logic         stage_transpose;
  logic [15:0]  stage_line;
  logic [3:0]   stage_rows;
  logic [255:0] stage_data;

  // Strip being filled and strip draining
  logic [4:0]   fill_lines;
  logic         fill_through;
  logic         fill_taken;
  logic [3:0]   fill_strip;
  logic [1:0]   fill_mask;
  logic         fill_last;
  logic [63:0]  staged;
  logic [63:0]  staged_set;
  logic [63:0]  through_staged;
  logic [63:0]  readback_staged;
  logic         drain_valid;
  logic [3:0]   drain_beat;
  logic [3:0]   drain_strip;
  logic [1:0]   drain_mask;
  logic         drain_last;
  logic         drain_taking;
  logic         drain_done;
  logic         fill_done;
  logic         promote;
  logic         fill_free;
  logic [255:0] column;

  // Output beat
  logic         beat_advance;
  logic [7:0]   beat_index;

  logic         run_start;
  logic         second_due_q;

  // Our copy of the fill side's complete flags, so that the read decision starts from local registers
  for (genvar g = 0; g < 2; g++) begin : g_full
    always_ff @(posedge clk) begin
      if (rst) begin
        group_full[g] <= 1'b0;
      end else if (group_complete[g]) begin
        group_full[g] <= 1'b1;
      end else if (release_valid && release_group == 1'(g)) begin
        group_full[g] <= 1'b0;
      end
    end
  end

  // Tile taking and strip reads
  // A line read is issued only when the holding buffer has room for it, counting the lines in flight, so an
  // issued read is never repeated and the group can be released right after its last read.
  assign due_group = !reader_group;
  assign due_full = group_full[due_group];
  assign due_allocated = group_allocated[due_group];
  assign lines_pending = {1'b0, hold_count} + {2'd0, fetch_valid} + {2'd0, readback_valid};
  assign room = lines_pending <= 3'd2;
  // A tile that completes before any of its rows is covered is read from its group like any other, which starts
  // its output two cycles sooner than a read-back of every line.
  assign covered_all = &covered;
  assign through_used = through_active && |covered;
  assign take = !reader_busy && due_full && !readback_valid && (!through_used || covered_all) && room;
  assign through_take = take && through_used;
  assign read_issue = take || (reader_busy && room);
  assign current_group = reader_busy ? reader_group : due_group;
  assign current_strip = reader_busy ? reader_strip : {3'd0, through_used};
  assign current_line = reader_busy ? reader_line : 4'd0;
  assign current_mask = reader_busy ? reader_mask : (due_group ? group_mask[3:2] : group_mask[1:0]);
  assign current_last = reader_busy ? reader_last : group_last[due_group];
  assign last_read = read_issue && current_strip == 4'd15 && current_line == 4'd15;
  assign release_valid = last_read;
  assign release_group = current_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_busy <= 1'b0;
      reader_group <= 1'b1;
    end else begin
      if (take) begin
        reader_busy <= 1'b1;
        reader_group <= due_group;
      end
      if (last_read) begin
        reader_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      reader_mask <= current_mask;
      reader_last <= current_last;
    end
    if (read_issue) begin
      reader_line <= current_line + 4'd1;
      if (current_line == 4'd15) begin
        reader_strip <= current_strip + 4'd1;
      end else begin
        reader_strip <= current_strip;
      end
    end
  end

  // Read-back of rows that landed before the write-through began, lowest line first
  // The line is picked from last cycle's need, less the line picked then, and takes the rows that still need
  // reading now. Last cycle's need can be stale in the cycle after the group was allocated, so a line whose rows
  // have all gone is skipped.
  assign need = landed_due & ~covered;

  for (genvar t = 0; t < 16; t++) begin : g_need
    assign line_need[t] = |need[4*t +: 4];
  end

  always_ff @(posedge clk) begin
    line_need_q <= line_need;
    last_pick <= readback_go ? readback_pick : 16'd0;
  end

  assign readback_candidates = line_need_q & ~last_pick;

  always_comb begin
    logic seen;
    seen = 1'b0;
    readback_pick_line = 4'd0;
    readback_pick_rows = 4'd0;
    for (int t = 0; t < 16; t++) begin
      readback_pick[t] = readback_candidates[t] && !seen;
      seen = seen || readback_candidates[t];
      if (readback_pick[t]) begin
        readback_pick_line = 4'(t);
        readback_pick_rows = need[4*t +: 4];
      end
    end
  end

  // A read-back takes one cycle more to reach the holding buffer than a strip read, so its room counts the head
  // that leaves in this cycle, to keep one line a cycle. While the tile before still drains, a read-back gives way
  // to a write into the same group, so that a tile still landing keeps the full input rate. Once the staging is
  // empty it comes first, so that a tile cannot complete with rows missing.
  assign readback_room = room || (lines_pending == 3'd3 && pop_now);
  assign readback_go = through_active && due_allocated && (through_used || !due_full) && |readback_pick_rows &&
                       readback_room && !(drain_valid && write_enable && write_group == due_group);
  assign readback_group = due_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= readback_go;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_go) begin
      readback_hot <= readback_pick;
      readback_line <= readback_pick_line;
      readback_rows <= readback_pick_rows;
    end
  end

  // Tile buffer read port
  // A read-back and a reader read never meet, because the reader takes the due tile only after the read-back.
  assign read_enable = read_issue || readback_valid;
  assign read_group = read_issue ? current_group : due_group;
  assign read_strip = read_issue ? current_strip : 4'd0;
  assign read_line = read_issue ? current_line : readback_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      fetch_info <= {16'd1 << current_line, current_strip, 4'hf, 1'b0, current_mask, current_last};
    end else if (readback_valid) begin
      fetch_info <= {readback_hot, 4'd0, readback_rows, 1'b1, 2'd0, 1'b0};
    end
  end

  // Holding buffer
  // The line data stays where it lands and is read through a pointer, while the short line information shifts
  // towards entry 0, so that the late pop decision drives only a few flops.
  assign head_info = hold_info[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 2'd0;
      hold_write_pointer <= 2'd0;
      hold_read_pointer <= 2'd0;
    end else begin
      hold_count <= hold_count + {1'b0, fetch_valid} - {1'b0, hold_pop};
      if (fetch_valid) begin
        hold_write_pointer <= hold_write_pointer == 2'd2 ? 2'd0 : hold_write_pointer + 2'd1;
      end
      if (hold_pop) begin
        hold_read_pointer <= hold_read_pointer == 2'd2 ? 2'd0 : hold_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      hold_data[hold_write_pointer] <= read_data;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_hold
    logic load;

    assign load = fetch_valid && 2'(e) == hold_count - {1'b0, hold_pop};

    if (e < 2) begin : g_shift
      always_ff @(posedge clk) begin
        if (hold_pop && 2'(e + 1) < hold_count) begin
          hold_info[e] <= hold_info[e + 1];
        end else if (load) begin
          hold_info[e] <= fetch_info;
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (load) begin
          hold_info[e] <= fetch_info;
        end
      end
    end
  end

  // Staging writes
  // Line t of a strip goes into the blocks that beat t of the strip ahead empties, so it may be written in the
  // cycle that beat leaves. The conditions that wait only on registers are formed apart from the one that waits
  // on the beat leaving, which arrives late from the output side. Read-back lines wait for that beat in the same
  // way.
  assign beat_advance = !beat_valid || beat_ready;
  assign drain_taking = drain_valid && beat_advance;
  assign head_normal = hold_count != 2'd0 && !through_valid && !head_info.readback && !fill_through && !fill_lines[4];
  assign head_readback = hold_count != 2'd0 && !through_valid && head_info.readback;
  assign head_free = !drain_valid || |(beats_passed & head_info.line);
  assign pop_now = (head_normal || head_readback) && head_free;
  assign pop_on_take = (head_normal || head_readback) && drain_valid && |(beat_at & head_info.line);
  assign hold_pop = pop_now || (pop_on_take && beat_advance);
  assign line_count = hold_pop && !head_info.readback;

  assign stage_write = through_valid || hold_pop;
  assign stage_transpose = through_valid ? 1'b0 : head_info.strip[0];
  assign stage_line = through_valid ? through_line : head_info.line;
  assign stage_rows = through_valid ? through_rows : head_info.rows;
  assign stage_data = through_valid ? {4{through_word}} : hold_data[hold_read_pointer];

  pge_staging u_staging (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_valid    (stage_write),
    .write_transpose(stage_transpose),
    .write_line     (stage_line),
    .write_rows     (stage_rows),
    .write_data     (stage_data),
    .read_start          (promote),
    .read_start_transpose(fill_strip[0]),
    .read_step           (drain_taking),
    .column         (column)
  );

  // Strip promotion
  assign drain_done = !drain_valid || (drain_taking && drain_beat == 4'd15);
  assign fill_done = fill_lines[4] || (fill_lines == 5'd15 && line_count) || (fill_through && fill_taken && &staged);
  assign promote = drain_done && fill_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      fill_lines <= 5'd0;
      fill_through <= 1'b0;
      fill_taken <= 1'b0;
    end else begin
      if (promote) begin
        drain_valid <= 1'b1;
      end else if (drain_taking && drain_beat == 4'd15) begin
        drain_valid <= 1'b0;
      end
      if (promote) begin
        fill_lines <= 5'd0;
      end else if (line_count) begin
        fill_lines <= fill_lines + 5'd1;
      end
      if (promote || (take && !through_used)) begin
        fill_through <= 1'b0;
      end else if (through_start) begin
        fill_through <= 1'b1;
      end
      if (promote) begin
        fill_taken <= 1'b0;
      end else if (through_take) begin
        fill_taken <= 1'b1;
      end
    end
  end

  // The drain position is also kept as a thermometer of the beats that have left and a one-hot of the next one,
  // which the pop decision compares with the head line without decoding.
  always_ff @(posedge clk) begin
    if (promote) begin
      beats_passed <= 16'd0;
      beat_at <= 16'd1;
    end else if (drain_taking) begin
      beats_passed <= beats_passed | beat_at;
      beat_at <= {beat_at[14:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      drain_beat <= 4'd0;
      drain_strip <= fill_strip;
      drain_mask <= fill_mask;
      drain_last <= fill_last;
    end else if (drain_taking) begin
      drain_beat <= drain_beat + 4'd1;
    end
    if (through_take) begin
      fill_strip <= 4'd0;
      fill_mask <= current_mask;
      fill_last <= current_last;
    end else if (line_count) begin
      fill_strip <= head_info.strip;
      fill_mask <= head_info.mask;
      fill_last <= head_info.last;
    end
  end

  // Write-through
  // Only the tile due next may write through, once the reader has put every strip of the tile before into the
  // staging, and a row only after the draining strip has freed its blocks. A row that lands before is read back.
  assign fill_free = !fill_through && fill_lines == 5'd0 && !reader_busy && lines_pending == 3'd0;
  assign through_start = !through_active && fill_free && !due_full;
  assign through_load = through_active && write_enable && write_beat == 2'd0 && write_group == due_group &&
                        (!drain_valid || beats_passed[write_row[5:2]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      through_active <= 1'b0;
      through_valid <= 1'b0;
    end else begin
      if (through_start) begin
        through_active <= 1'b1;
      end else if (take) begin
        through_active <= 1'b0;
      end
      through_valid <= through_load;
    end
  end

  always_ff @(posedge clk) begin
    if (through_load) begin
      through_line <= 16'd1 << write_row[5:2];
      through_rows <= 4'd1 << write_row[1:0];
      through_word <= write_word;
    end
  end

  // Rows covered when the write-through or read-back is started, and staged when it is written
  for (genvar t = 0; t < 16; t++) begin : g_cover
    assign through_cover[4*t +: 4] = through_load && write_row[5:2] == 4'(t) ? 4'd1 << write_row[1:0] : 4'd0;
    assign readback_cover[4*t +: 4] = readback_go && readback_pick[t] ? need[4*t +: 4] : 4'd0;
    assign through_staged[4*t +: 4] = through_valid && through_line[t] ? through_rows : 4'd0;
    assign readback_staged[4*t +: 4] = hold_pop && head_info.readback && head_info.line[t] ? head_info.rows : 4'd0;
  end

  assign covered_set = through_cover | readback_cover;
  assign staged_set = through_staged | readback_staged;

  always_ff @(posedge clk) begin
    if (rst || take) begin
      covered <= 64'd0;
    end else begin
      covered <= covered | covered_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || promote) begin
      staged <= 64'd0;
    end else begin
      staged <= staged | staged_set;
    end
  end

  // Output beat and mask read
  // The mask word is read in the cycle the beat leaves the staging and read again while the beat waits, since
  // the mask bank does not hold its output.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (drain_taking) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_taking) begin
      beat_data <= column;
      beat_index <= {drain_strip, drain_beat};
      beat_mask <= drain_mask;
      beat_last <= drain_last && drain_strip == 4'd15 && drain_beat == 4'd15;
    end
  end

  assign mask_read = drain_taking || (beat_valid && !beat_ready);
  assign mask_read_bank = drain_taking ? drain_mask : beat_mask;
  assign mask_read_addr = drain_taking ? {drain_strip, drain_beat} : beat_index;

  // Second tile of a run from idle
  always_ff @(posedge clk) begin
    if (rst) begin
      run_start <= 1'b0;
      second_due_q <= 1'b0;
    end else begin
      if (dp_idle) begin
        run_start <= 1'b1;
      end else if (take) begin
        run_start <= 1'b0;
      end
      if (take) begin
        second_due_q <= run_start;
      end else if (drained) begin
        second_due_q <= 1'b0;
      end
    end
  end

  assign second_due = second_due_q;
  // The write-through may stay armed while idle, since it holds no rows until one lands
  assign xpose_empty = !reader_busy && lines_pending == 3'd0 && !through_valid && !drain_valid && fill_lines == 5'd0
                       && !fill_taken && staged == 64'd0 && !beat_valid;

endmodule
