package manor_traffic_pkg;

  typedef struct {
    int gap_cycles;
    bit [10:0] pixel;
    bit [11:0] dt;
    bit pileup;
    int group;
    int toa_offset;
    int age;
    bit refuse;
  } offered_hit;

  typedef struct {
    int column;
    int row;
    int toa_offset;
    int dt;
  } pattern_hit;

  typedef pattern_hit pattern_hit_list[$];

  class random_source;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] mixed;
      state += 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[31:0];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class hit_traffic;
    offered_hit lanes[8][$];
    int group_time[int];
    int next_group;
    int positions[8][$];
    random_source random;

    function new(random_source source);
      random = source;
      next_group = 0;
    endfunction

    function int new_group();
      next_group++;
      return next_group;
    endfunction

    function void clear_lane(int region);
      lanes[region].delete();
    endfunction

    function void gap(int region, int cycles);
      offered_hit entry;
      entry = '{default: 0};
      entry.gap_cycles = cycles;
      lanes[region].push_back(entry);
    endfunction

    function void hit(int region, int column, int row, int dt, int group, int toa_offset, int age,
                      bit pileup = 0, bit refuse = 0);
      offered_hit entry;
      entry = '{default: 0};
      entry.pixel = {column[3:0], row[6:0]};
      entry.dt = dt[11:0];
      entry.pileup = pileup;
      entry.group = group;
      entry.toa_offset = toa_offset;
      entry.age = age;
      entry.refuse = refuse;
      lanes[region].push_back(entry);
    endfunction

    // anchors four pixels apart, so 3 x 3 clusters never touch
    function void next_anchor(int region, output int column, output int row);
      int order[$];
      int swap;
      int pick;
      if (positions[region].size() == 0) begin
        for (int index = 0; index < 128; index++) begin
          order.push_back(index);
        end
        for (int index = 127; index > 0; index--) begin
          pick = random.below(index + 1);
          swap = order[index];
          order[index] = order[pick];
          order[pick] = swap;
        end
        positions[region] = order;
      end
      pick = positions[region].pop_front();
      column = (pick % 4) * 4 + 1;
      row = (pick / 4) * 4 + 1;
    endfunction

    function bit near(int column_a, int row_a, int column_b, int row_b);
      return column_a - column_b <= 1 && column_b - column_a <= 1 && row_a - row_b <= 1 && row_b - row_a <= 1;
    endfunction

    // connected shape in a 3 x 3 box, each pixel next to an earlier one
    function void shape(int size, int column, int row, output int columns[$], output int rows[$]);
      int candidate_columns[$];
      int candidate_rows[$];
      bit used[3][3];
      int pick;
      columns.delete();
      rows.delete();
      foreach (used[c, r]) begin
        used[c][r] = 0;
      end
      used[0][0] = 1;
      columns.push_back(column);
      rows.push_back(row);
      while (columns.size() < size) begin
        candidate_columns.delete();
        candidate_rows.delete();
        for (int c = 0; c < 3; c++) begin
          for (int r = 0; r < 3; r++) begin
            if (!used[c][r]) begin
              foreach (columns[index]) begin
                if (near(columns[index], rows[index], column + c, row + r)) begin
                  candidate_columns.push_back(c);
                  candidate_rows.push_back(r);
                  break;
                end
              end
            end
          end
        end
        pick = random.below(candidate_columns.size());
        used[candidate_columns[pick]][candidate_rows[pick]] = 1;
        columns.push_back(column + candidate_columns[pick]);
        rows.push_back(row + candidate_rows[pick]);
      end
    endfunction

    // cluster at the next anchor
    function void cluster(int region, int size, int dt_limit, int age, int jitter = 3);
      int column;
      int row;
      next_anchor(region, column, row);
      pattern(region, column, row, plain(size, dt_limit, jitter), age);
    endfunction

    function void pattern(int region, int column, int row, pattern_hit hits[$], int age);
      int group;
      group = new_group();
      foreach (hits[index]) begin
        hit(region, column + hits[index].column, row + hits[index].row, hits[index].dt, group,
            hits[index].toa_offset, age);
      end
    endfunction

    function pattern_hit step(int column, int row, int toa_offset, int dt);
      pattern_hit entry;
      entry.column = column;
      entry.row = row;
      entry.toa_offset = toa_offset;
      entry.dt = dt;
      return entry;
    endfunction

    function pattern_hit_list plain(int size, int dt_limit, int jitter = 3);
      pattern_hit_list hits;
      int columns[$];
      int rows[$];
      shape(size, 0, 0, columns, rows);
      foreach (columns[index]) begin
        hits.push_back(step(columns[index], rows[index], random.below(jitter + 1), random.below(dt_limit + 1)));
      end
      return hits;
    endfunction

    // two slots, then the pixel between
    function pattern_hit_list pair(int dt_limit);
      pattern_hit_list hits;
      hits.push_back(step(0, 0, random.below(4), random.below(dt_limit + 1)));
      hits.push_back(step(2, 0, random.below(4), random.below(dt_limit + 1)));
      hits.push_back(step(1, 0, random.below(4), random.below(dt_limit + 1)));
      if (random.chance(60)) hits.push_back(step(1, 1, random.below(4), random.below(dt_limit + 1)));
      if (random.chance(40)) hits.push_back(step(0, 2, random.below(4), random.below(dt_limit + 1)));
      return hits;
    endfunction

    // four corners, then the centre
    function pattern_hit_list corners(int dt_limit);
      pattern_hit_list hits;
      hits.push_back(step(0, 0, random.below(4), random.below(dt_limit + 1)));
      hits.push_back(step(2, 0, random.below(4), random.below(dt_limit + 1)));
      hits.push_back(step(0, 2, random.below(4), random.below(dt_limit + 1)));
      hits.push_back(step(2, 2, random.below(4), random.below(dt_limit + 1)));
      hits.push_back(step(1, 1, random.below(4), random.below(dt_limit + 1)));
      return hits;
    endfunction

    // corners twice, further apart than the window, then the centre
    function pattern_hit_list doubled(int dt_limit, int spread);
      pattern_hit_list hits;
      for (int copy = 0; copy < 2; copy++) begin
        hits.push_back(step(0, 0, copy * 2 * spread, random.below(dt_limit + 1)));
        hits.push_back(step(2, 0, copy * 2 * spread, random.below(dt_limit + 1)));
        hits.push_back(step(0, 2, copy * 2 * spread, random.below(dt_limit + 1)));
        hits.push_back(step(2, 2, copy * 2 * spread, random.below(dt_limit + 1)));
      end
      hits.push_back(step(1, 1, spread, random.below(dt_limit + 1)));
      return hits;
    endfunction

    // column whose far end leaves the first bitmap
    function pattern_hit_list column_split(int dt_limit);
      pattern_hit_list hits;
      for (int row = 0; row < 4; row++) begin
        hits.push_back(step(0, row, 0, random.below(dt_limit + 1)));
      end
      hits.push_back(step(0, 5, 2, random.below(dt_limit + 1)));
      hits.push_back(step(0, 6, 2, random.below(dt_limit + 1)));
      hits.push_back(step(0, 4, 1, random.below(dt_limit + 1)));
      return hits;
    endfunction

    // every other pixel, then the gaps
    function pattern_hit_list chain(int dt_limit);
      pattern_hit_list hits;
      for (int row = 0; row < 7; row += 2) begin
        hits.push_back(step(0, row, 3 - row / 2, random.below(dt_limit + 1)));
      end
      for (int row = 1; row < 7; row += 2) begin
        hits.push_back(step(0, row, 1, random.below(dt_limit + 1)));
      end
      return hits;
    endfunction

    // interleaved patterns in one lane
    function void interleave(int region, int cycles, int active_most, int dt_limit, int age, int window,
                             int mix_pair, int mix_corners, int mix_doubled, int mix_other, int favoured = 0);
      pattern_hit_list running[$];
      int columns[$];
      int rows[$];
      int groups[$];
      int column;
      int row;
      int pick;
      int kind;
      int used;
      pattern_hit next;
      used = 0;
      while (used < cycles) begin
        while (running.size() < active_most) begin
          kind = random.below(100);
          if (kind < mix_pair) running.push_back(pair(dt_limit));
          else if (kind < mix_pair + mix_corners) running.push_back(corners(dt_limit));
          else if (kind < mix_pair + mix_corners + mix_doubled) running.push_back(doubled(dt_limit, window * 3 / 4));
          else if (kind < mix_pair + mix_corners + mix_doubled + mix_other) running.push_back(random.chance(50) ? column_split(dt_limit) : chain(dt_limit));
          else running.push_back(plain(random.between(2, 7), dt_limit));
          if (random.chance(favoured)) begin
            column = 1;
            row = random.chance(50) ? 1 : 4;
          end else begin
            next_anchor(region, column, row);
          end
          foreach (running[running.size() - 1][index]) begin
            if (row + running[running.size() - 1][index].row > 127) begin
              row = 127 - running[running.size() - 1][index].row;
            end
          end
          columns.push_back(column);
          rows.push_back(row);
          groups.push_back(new_group());
        end
        pick = random.below(running.size());
        next = running[pick].pop_front();
        hit(region, columns[pick] + next.column, rows[pick] + next.row, next.dt, groups[pick], next.toa_offset, age);
        used++;
        if (running[pick].size() == 0) begin
          running.delete(pick);
          columns.delete(pick);
          rows.delete(pick);
          groups.delete(pick);
        end
      end
    endfunction
  endclass

endpackage
