// Reference model of the raster Boolean combiner, shared by the testbenches
package rbc_model;

  localparam int ROWS = 64;
  localparam int COLUMNS = 128;
  localparam int LAYERS = 4;
  localparam int LANES = 4;
  localparam int LANE_ROWS = ROWS / LANES;
  localparam int BEATS_PER_TILE = ROWS * COLUMNS / 64;
  localparam int COUNT_LIMIT = 7;

  // Event slot and lane event fields
  typedef struct packed {
    bit       valid;
    bit       end_of_tile;
    bit       crossing;
    bit       sign;
    bit [1:0] layer;
    bit [5:0] row;
    bit [6:0] column;
    bit [12:0] reserved;
  } slot_t;

  typedef struct packed {
    bit       end_of_tile;
    bit       crossing;
    bit       sign;
    bit [1:0] layer;
    bit [3:0] local_row;
    bit [6:0] column;
  } lane_event_t;

  function automatic slot_t make_slot(bit end_of_tile, bit crossing, bit sign, int layer, int row, int column);
    slot_t slot;
    slot = '0;
    slot.valid = 1'b1;
    slot.end_of_tile = end_of_tile;
    slot.crossing = crossing;
    slot.sign = sign;
    slot.layer = 2'(layer);
    slot.row = 6'(row);
    slot.column = 7'(column);
    return slot;
  endfunction

  function automatic lane_event_t make_lane_event(bit end_of_tile, bit crossing, bit sign, int layer, int local_row,
                                                  int column);
    lane_event_t lane_event;
    lane_event.end_of_tile = end_of_tile;
    lane_event.crossing = crossing;
    lane_event.sign = sign;
    lane_event.layer = 2'(layer);
    lane_event.local_row = 4'(local_row);
    lane_event.column = 7'(column);
    return lane_event;
  endfunction

  // Closed tile: the coverage index of every pixel
  class rbc_tile;
    int rows;
    bit [3:0] coverage [ROWS][COLUMNS];
    int unsigned crossings;
    int unsigned saturations;
    int start_tag;
    int number;

    function new(int rows = ROWS);
      this.rows = rows;
      crossings = 0;
      saturations = 0;
      start_tag = 0;
      number = 0;
      foreach (coverage[r, c]) coverage[r][c] = '0;
    endfunction

    function bit exposed(int row, int column, bit [15:0] rule);
      return rule[coverage[row][column]];
    endfunction

    // bitmap link beat b: row b div 2, columns 64 (b mod 2) upwards
    function bit [63:0] beat(int index, bit [15:0] rule);
      bit [63:0] data;
      for (int i = 0; i < 64; i++) data[i] = exposed(index / 2, 64 * (index % 2) + i, rule);
      return data;
    endfunction

    // lane scan cycle j at P pixels per cycle
    function bit [15:0] pixels(int cycle, int pixels_per_cycle, bit [15:0] rule);
      bit [15:0] data;
      int row;
      int column;
      data = '0;
      row = cycle / (COLUMNS / pixels_per_cycle);
      column = pixels_per_cycle * (cycle % (COLUMNS / pixels_per_cycle));
      for (int i = 0; i < pixels_per_cycle; i++) data[i] = exposed(row, column + i, rule);
      return data;
    endfunction

    function int scan_cycles(int pixels_per_cycle);
      return rows * COLUMNS / pixels_per_cycle;
    endfunction

    // the rows that one lane owns, as local rows
    function rbc_tile lane_view(int lane);
      rbc_tile view;
      view = new(LANE_ROWS);
      view.start_tag = start_tag;
      view.number = number;
      for (int k = 0; k < LANE_ROWS; k++)
        for (int c = 0; c < COLUMNS; c++) view.coverage[k][c] = coverage[LANES * k + lane][c];
      return view;
    endfunction

    // two rules that give this tile the same bitmap
    function bit rules_agree(bit [15:0] rule, bit [15:0] other);
      bit [15:0] used;
      used = '0;
      for (int r = 0; r < rows; r++)
        for (int c = 0; c < COLUMNS; c++) used[coverage[r][c]] = 1'b1;
      return ((rule ^ other) & used) == '0;
    endfunction
  endclass

  // Per-pixel saturating counts of the tile being accumulated
  class rbc_accumulator;
    int rows;
    byte count [LAYERS][ROWS][COLUMNS];
    int unsigned crossings;
    int unsigned saturations;

    function new(int rows = ROWS);
      this.rows = rows;
      clear();
    endfunction

    function void clear();
      foreach (count[l, r, c]) count[l][r][c] = 0;
      crossings = 0;
      saturations = 0;
    endfunction

    // one crossing; returns 1 for a saturating update
    function bit apply(int layer, int row, int column, bit sign);
      byte value;
      value = count[layer][row][column];
      crossings++;
      if ((!sign && value == COUNT_LIMIT) || (sign && value == -COUNT_LIMIT)) begin
        saturations++;
        return 1'b1;
      end
      count[layer][row][column] = sign ? value - 1 : value + 1;
      return 1'b0;
    endfunction

    // inclusive prefix sum per row and layer, nonzero coverage
    function rbc_tile close();
      rbc_tile tile;
      int winding [LAYERS];
      tile = new(rows);
      tile.crossings = crossings;
      tile.saturations = saturations;
      for (int r = 0; r < rows; r++) begin
        foreach (winding[l]) winding[l] = 0;
        for (int c = 0; c < COLUMNS; c++)
          for (int l = 0; l < LAYERS; l++) begin
            winding[l] += count[l][r][c];
            tile.coverage[r][c][l] = (winding[l] != 0);
          end
      end
      clear();
      return tile;
    endfunction
  endclass

  // Block model: event beats in, closed tiles and counters out
  class rbc_top_model;
    rbc_accumulator accumulator;
    rbc_tile tiles [$];
    int unsigned events;
    int unsigned saturations;
    int unsigned tiles_closed;
    int tag;
    int open_tag;
    bit tile_open;

    function new();
      accumulator = new(ROWS);
      reset();
    endfunction

    // a core reset drops the open tile, the closed ones and the counters
    function void reset();
      accumulator.clear();
      tiles.delete();
      events = 0;
      saturations = 0;
      tiles_closed = 0;
      tile_open = 1'b0;
    endfunction

    function void clear_counters();
      events = 0;
      saturations = 0;
      tiles_closed = 0;
    endfunction

    // slot 0 first; returns the number of tiles the beat closed
    function int add_beat(bit [127:0] data);
      int closed;
      closed = 0;
      if (!tile_open) begin
        open_tag = tag;
        tile_open = 1'b1;
      end
      for (int i = 0; i < 4; i++) begin
        slot_t slot;
        slot = data[32 * i +: 32];
        if (!slot.valid) continue;
        if (slot.crossing) begin
          events++;
          if (accumulator.apply(slot.layer, slot.row, slot.column, slot.sign)) saturations++;
        end
        if (slot.end_of_tile) begin
          rbc_tile tile;
          tile = accumulator.close();
          tile.start_tag = open_tag;
          tile.number = int'(tiles_closed);
          tiles.push_back(tile);
          tiles_closed++;
          closed++;
          open_tag = tag;
        end
      end
      return closed;
    endfunction
  endclass

  // Lane model: lane events in, closed tiles of 16 local rows out
  class rbc_lane_model;
    rbc_accumulator accumulator;
    rbc_tile tiles [$];
    int unsigned events;
    int unsigned saturations;
    int unsigned tiles_closed;

    function new();
      accumulator = new(LANE_ROWS);
      reset();
    endfunction

    function void reset();
      accumulator.clear();
      tiles.delete();
      events = 0;
      saturations = 0;
      tiles_closed = 0;
    endfunction

    // returns 1 when the event closes the tile
    function bit add_event(bit [15:0] data);
      lane_event_t lane_event;
      lane_event = data;
      if (lane_event.crossing) begin
        events++;
        if (accumulator.apply(lane_event.layer, lane_event.local_row, lane_event.column, lane_event.sign))
          saturations++;
      end
      if (lane_event.end_of_tile) begin
        rbc_tile tile;
        tile = accumulator.close();
        tile.number = int'(tiles_closed);
        tiles.push_back(tile);
        tiles_closed++;
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
