package manor_model_pkg;

  localparam int TIME_MASK = 32'h00FF_FFFF;
  localparam int SIZE_LIMIT = 31;
  localparam int WEIGHT_SUM_LIMIT = 8191;
  localparam longint SUM_MAX = 64'sd33554431;
  localparam longint SUM_MIN = -64'sd33554432;
  localparam int QUOTIENT_BIAS = 255;
  localparam int QUOTIENT_LIMIT = 8191;

  function automatic int wrap24(longint value);
    return int'(value & 64'h00FF_FFFF);
  endfunction

  // signed difference a - b of two 24-bit times
  function automatic int delta24(int a, int b);
    int difference;
    difference = (a - b) & TIME_MASK;
    if (difference >= 32'h0080_0000) begin
      difference -= 32'h0100_0000;
    end
    return difference;
  endfunction

  function automatic int reciprocal(int m);
    return 4080 / (16 + m);
  endfunction

  function automatic int walk_weight(int dt);
    int position;
    int mantissa;
    int shift;
    if (dt == 0) begin
      return 255;
    end
    position = 0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (dt[bit_index]) begin
        position = bit_index;
      end
    end
    mantissa = ((dt << 4) >> position) & 15;
    shift = (position > 4) ? position - 4 : 0;
    return reciprocal(mantissa) >> shift;
  endfunction

  function automatic int walk_correction(int slope, int dt);
    return (slope * dt) >> 8;
  endfunction

  function automatic int trim_offset(int trim);
    int offset;
    offset = trim & 8'hFF;
    if (offset >= 128) begin
      offset -= 256;
    end
    return offset;
  endfunction

  function automatic int trim_slope(int trim);
    return (trim >> 8) & 8'hFF;
  endfunction

  function automatic int word_region(bit [63:0] word);
    return int'(word[18:16]);
  endfunction

  function automatic int word_size(bit [63:0] word);
    return int'(word[45:41]);
  endfunction

  function automatic int word_weight_sum(bit [63:0] word);
    return int'(word[58:46]);
  endfunction

  function automatic string describe(bit [63:0] word);
    return $sformatf("t=%04h region=%0d col=%0d..%0d row=%0d..%0d size=%0d wsum=%0d flags=%05b",
                     word[15:0], word[18:16], word[22:19], word[26:23], word[33:27], word[40:34],
                     word[45:41], word[58:46], word[63:59]);
  endfunction

  class cluster_slot;
    int t_first;
    int anchor_column;
    int anchor_row;
    bit [63:0] bitmap;
    int column_min;
    int column_max;
    int row_min;
    int row_max;
    int size;
    int weight_sum;
    longint sum;
    bit split;
    bit merged;
    bit sat_size;
    bit sat_weight;
    bit sat_sum;

    function new(int column, int row, int t0, int weight);
      t_first = t0;
      anchor_column = column;
      anchor_row = row;
      bitmap = '0;
      column_min = column;
      column_max = column;
      row_min = row;
      row_max = row;
      size = 0;
      weight_sum = 0;
      sum = 0;
      split = 0;
      merged = 0;
      sat_size = 0;
      sat_weight = 0;
      sat_sum = 0;
      add(column, row, t0, weight);
    endfunction

    function bit holds(int column, int row);
      int dc;
      int dr;
      dc = column - anchor_column;
      dr = row - anchor_row;
      return dc >= -3 && dc <= 4 && dr >= -3 && dr <= 4;
    endfunction

    function int bit_of(int column, int row);
      return (column - anchor_column + 3) * 8 + (row - anchor_row + 3);
    endfunction

    function bit pixel_set(int column, int row);
      if (!holds(column, row)) begin
        return 0;
      end
      return bitmap[bit_of(column, row)];
    endfunction

    function bit touches(int column, int row);
      for (int dc = -1; dc <= 1; dc++) begin
        for (int dr = -1; dr <= 1; dr++) begin
          if (pixel_set(column + dc, row + dr)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit fits_in(cluster_slot keeper);
      for (int index = 0; index < 64; index++) begin
        if (bitmap[index] && !keeper.holds(anchor_column - 3 + index / 8, anchor_row - 3 + index % 8)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // earlier t_first, then lower anchor address
    function bit ahead_of(cluster_slot other);
      int difference;
      difference = delta24(other.t_first, t_first);
      if (difference != 0) begin
        return difference > 0;
      end
      return anchor_column * 128 + anchor_row < other.anchor_column * 128 + other.anchor_row;
    endfunction

    function void add_sum(longint amount);
      sum += amount;
      if (sum > SUM_MAX) begin
        sum = SUM_MAX;
        sat_sum = 1;
      end
      if (sum < SUM_MIN) begin
        sum = SUM_MIN;
        sat_sum = 1;
      end
    endfunction

    function void add_counts(int hits, int weight);
      size += hits;
      if (size > SIZE_LIMIT) begin
        size = SIZE_LIMIT;
        sat_size = 1;
      end
      weight_sum += weight;
      if (weight_sum > WEIGHT_SUM_LIMIT) begin
        weight_sum = WEIGHT_SUM_LIMIT;
        sat_weight = 1;
      end
    endfunction

    function void widen(int column, int row);
      if (column < column_min) column_min = column;
      if (column > column_max) column_max = column;
      if (row < row_min) row_min = row;
      if (row > row_max) row_max = row;
    endfunction

    function void add(int column, int row, int t0, int weight);
      bitmap[bit_of(column, row)] = 1;
      widen(column, row);
      add_counts(1, weight);
      add_sum(longint'(weight) * longint'(delta24(t0, t_first)));
    endfunction

    function void absorb(cluster_slot other);
      for (int index = 0; index < 64; index++) begin
        if (other.bitmap[index]) begin
          bitmap[bit_of(other.anchor_column - 3 + index / 8, other.anchor_row - 3 + index % 8)] = 1;
        end
      end
      widen(other.column_min, other.row_min);
      widen(other.column_max, other.row_max);
      add_counts(other.size, other.weight_sum);
      add_sum(other.sum + longint'(other.weight_sum) * longint'(delta24(other.t_first, t_first)));
      split |= other.split;
      sat_size |= other.sat_size;
      sat_weight |= other.sat_weight;
      sat_sum |= other.sat_sum;
      merged = 1;
    endfunction

    function void finish(int region, output bit [63:0] word, output int t_c);
      longint biased;
      longint quotient;
      bit clipped;
      biased = sum + longint'(QUOTIENT_BIAS) * longint'(weight_sum);
      clipped = 0;
      if (biased < 0) begin
        quotient = 0;
        clipped = 1;
      end else begin
        quotient = biased / weight_sum;
        if (quotient > QUOTIENT_LIMIT) begin
          quotient = QUOTIENT_LIMIT;
          clipped = 1;
        end
      end
      t_c = wrap24(longint'(t_first) + quotient - QUOTIENT_BIAS);
      word = '0;
      word[15:0] = t_c[15:0];
      word[18:16] = region[2:0];
      word[22:19] = column_min[3:0];
      word[26:23] = column_max[3:0];
      word[33:27] = row_min[6:0];
      word[40:34] = row_max[6:0];
      word[45:41] = size[4:0];
      word[58:46] = weight_sum[12:0];
      word[59] = split;
      word[60] = merged;
      word[61] = sat_size;
      word[62] = sat_weight;
      word[63] = sat_sum | clipped;
    endfunction
  endclass

  class region_model;
    int region;
    int window;
    int max_age;
    int close_after;
    int release_after;
    cluster_slot slots[$];
    int held_times[$];

    int accepted;
    int placed;
    int drop_pileup;
    int drop_age;
    int drop_full;
    int stall_cycles;
    int closed;
    int largest_match;
    int peak_slots;
    int peak_entries;

    bit [63:0] done_words[$];
    int done_times[$];

    function new(int region_number);
      region = region_number;
      window = 32;
      max_age = 512;
      close_after = 1024;
      release_after = 1600;
      clear();
    endfunction

    function void configure(int window_value, int max_age_value, int close_value, int release_value);
      window = window_value;
      max_age = max_age_value;
      close_after = close_value;
      release_after = release_value;
    endfunction

    function void clear_counts();
      accepted = 0;
      placed = 0;
      drop_pileup = 0;
      drop_age = 0;
      drop_full = 0;
      stall_cycles = 0;
      closed = 0;
      largest_match = 0;
      peak_slots = 0;
      peak_entries = 0;
    endfunction

    function void clear();
      slots.delete();
      held_times.delete();
      done_words.delete();
      done_times.delete();
      clear_counts();
    endfunction

    // returns the stall cycles of the hit
    function int accept(bit [39:0] hit, int trim, int reference, bit refuse_slot);
      int column;
      int row;
      int toa;
      int dt;
      int age;
      int toa24;
      int t0;
      int weight;
      int stalls;
      accepted++;
      if (hit[39]) begin
        drop_pileup++;
        return 0;
      end
      column = int'(hit[10:7]);
      row = int'(hit[6:0]);
      toa = int'(hit[26:11]);
      dt = int'(hit[38:27]);
      age = (reference - toa) & 16'hFFFF;
      if (age >= 32768) begin
        age -= 65536;
      end
      if (age < 0 || age > max_age) begin
        drop_age++;
        return 0;
      end
      toa24 = wrap24(reference - age);
      t0 = wrap24(toa24 - walk_correction(trim_slope(trim), dt) + trim_offset(trim));
      weight = walk_weight(dt);
      stalls = place(column, row, t0, weight, refuse_slot);
      stall_cycles += stalls;
      return stalls;
    endfunction

    function int place(int column, int row, int t0, int weight, bit refuse_slot);
      int members[$];
      int absorbed[$];
      int keeper;
      int target;
      bit outside;
      int difference;
      cluster_slot kept;
      cluster_slot fresh;
      cluster_slot left[$];

      outside = 0;

      foreach (slots[index]) begin
        difference = delta24(t0, slots[index].t_first);
        if (difference >= -window && difference <= window && slots[index].touches(column, row)) begin
          members.push_back(index);
        end
      end
      if (members.size() > largest_match) begin
        largest_match = members.size();
      end

      if (members.size() == 0) begin
        if (refuse_slot) begin
          drop_full++;
          return 0;
        end
        fresh = new(column, row, t0, weight);
        slots.push_back(fresh);
        if (slots.size() > peak_slots) begin
          peak_slots = slots.size();
        end
        placed++;
        return 0;
      end

      keeper = members[0];
      foreach (members[index]) begin
        if (slots[members[index]].ahead_of(slots[keeper])) begin
          keeper = members[index];
        end
      end
      kept = slots[keeper];

      // merge every member that fits the kept bitmap
      foreach (members[index]) begin
        if (members[index] != keeper) begin
          if (slots[members[index]].fits_in(kept)) begin
            kept.absorb(slots[members[index]]);
            absorbed.push_back(members[index]);
          end else begin
            slots[members[index]].split = 1;
            kept.split = 1;
            left.push_back(slots[members[index]]);
          end
        end
      end
      absorbed.sort();
      for (int index = absorbed.size() - 1; index >= 0; index--) begin
        slots.delete(absorbed[index]);
      end

      if (kept.holds(column, row)) begin
        kept.add(column, row, t0, weight);
      end else begin
        if (members.size() > 1) begin
          outside = 1;
        end
        target = -1;
        foreach (left[index]) begin
          if (left[index].holds(column, row) && (target < 0 || left[index].ahead_of(left[target]))) begin
            target = index;
          end
        end
        if (target >= 0) begin
          left[target].add(column, row, t0, weight);
        end else if (refuse_slot) begin
          drop_full++;
          return members.size() - 1 + outside;
        end else begin
          fresh = new(column, row, t0, weight);
          fresh.split = 1;
          kept.split = 1;
          slots.push_back(fresh);
        end
      end
      placed++;
      return members.size() - 1 + outside;
    endfunction

    function void close_slot(int index);
      bit [63:0] word;
      int t_c;
      slots[index].finish(region, word, t_c);
      done_words.push_back(word);
      done_times.push_back(t_c);
      held_times.push_back(t_c);
      closed++;
      slots.delete(index);
    endfunction

    // no hit accepted later can reach a slot older than cfg_close; the reorder entries in use are the open
    // slots and the clusters that cfg_release still holds
    function void advance(int now);
      for (int index = slots.size() - 1; index >= 0; index--) begin
        if (delta24(now, slots[index].t_first) > close_after) begin
          close_slot(index);
        end
      end
      for (int index = held_times.size() - 1; index >= 0; index--) begin
        if (delta24(now, held_times[index]) > release_after) begin
          held_times.delete(index);
        end
      end
      if (slots.size() + held_times.size() > peak_entries) begin
        peak_entries = slots.size() + held_times.size();
      end
    endfunction

    function void close_all();
      for (int index = slots.size() - 1; index >= 0; index--) begin
        close_slot(index);
      end
    endfunction
  endclass

endpackage
