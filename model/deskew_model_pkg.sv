package deskew_model_pkg;

  localparam int TRACKS = 16;
  localparam int FRAME_BITS = 1024;
  localparam logic [23:0] SYNC_PATTERN = 24'hF35A0C;
  localparam int RECORDS = 8192;
  localparam int INTEGRATOR_RESET = 131072;
  localparam int INTEGRATOR_MAX = 262143;

  // windows of stream bits other than a sync keep at least this distance from the pattern,
  // so that a threshold of 3 plus 3 injected sync errors never gives a false match
  localparam int REJECT_DISTANCE = 7;

  localparam int SEARCH = 0;
  localparam int CONFIRM = 1;
  localparam int LOCKED = 2;
  localparam int HOLD = 3;
  localparam int RELOCK = 4;

  localparam int COLUMN_ABSENT = 0;
  localparam int COLUMN_WRITTEN = 1;
  localparam int COLUMN_MAYBE = 2;

  // causes of det_locked changes
  localparam int CAUSE_CONFIRM = 0;
  localparam int CAUSE_RELOCK = 1;
  localparam int CAUSE_DROPOUT = 2;
  localparam int CAUSE_MISS_SYNC = 3;
  localparam int CAUSE_MISS_NUMBER = 4;
  localparam int CAUSE_COUNT = 5;
  localparam int CAUSE_FORCED = 7;

  localparam int LOSS_DROPOUT = 0;
  localparam int LOSS_MISS = 1;
  localparam int LOSS_SEARCH = 2;
  localparam int LOSS_DISABLE = 3;
  localparam int LOSS_RESET = 4;

  // register map
  localparam logic [15:0] IDENTITY_VALUE = 16'hD516;
  localparam logic [5:0] NODE_ADDRESS = 6'h05;
  localparam logic [15:0] ADDRESS_IDENTITY = 16'h0000;
  localparam logic [15:0] ADDRESS_CLOCK_SELECT = 16'h0001;
  localparam logic [15:0] ADDRESS_RING_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_VELOCITY_PRESET = 16'h0100;
  localparam logic [15:0] ADDRESS_VELOCITY = 16'h0101;
  localparam logic [15:0] ADDRESS_VELOCITY_TRACKS = 16'h0102;
  localparam logic [15:0] ADDRESS_READ_COLUMN = 16'h0200;
  localparam logic [15:0] ADDRESS_COLUMNS_SENT = 16'h0201;
  localparam int REGISTER_CONTROL = 0;
  localparam int REGISTER_SYNC_HIGH = 1;
  localparam int REGISTER_SYNC_LOW = 2;
  localparam int REGISTER_STATUS = 3;
  localparam int REGISTER_LOSSES = 4;
  localparam int REGISTER_INTEGRATOR = 5;
  localparam logic [15:0] CONTROL_RESET = 16'h1505;

  function automatic logic [15:0] track_address(int track, int register);
    return 16'h1000 + 16'(256 * (track / 4)) + 16'(64 * (track % 4)) + 16'(register);
  endfunction

  function automatic int distance(logic [23:0] window, logic [23:0] pattern);
    return $countones(window ^ pattern);
  endfunction

  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // recorded stream of one track: frames of sync, frame number and payload
  class TrackStream;
    Random random;
    logic [23:0] pattern;
    int first_frame_number;
    int seed;
    bit [1023:0] frames [8];
    longint frame_of_slot [8];
    longint next_frame;
    int sync_errors [longint];
    logic [23:0] sync_mask [longint];
    int number_flip [longint];
    longint garbage_from;
    longint garbage_until;
    bit tail_zero [longint];

    function new(int stream_seed, int frame_number);
      seed = stream_seed;
      random = new(longint'(stream_seed));
      pattern = SYNC_PATTERN;
      first_frame_number = frame_number;
      next_frame = 0;
      garbage_from = -1;
      garbage_until = -1;
      for (int slot = 0; slot < 8; slot++)
        frame_of_slot[slot] = -1;
    endfunction

    function bit is_garbage(longint frame);
      return garbage_from >= 0 && frame >= garbage_from && (garbage_until < 0 || frame < garbage_until);
    endfunction

    // sync with its injected errors, then the frame number; position 0 in bit 31
    function logic [31:0] header(longint frame);
      logic [23:0] sync;
      logic [23:0] mask;
      logic [7:0] number;
      Random positions;
      int wanted;
      int flipped;
      int position;

      sync = pattern;
      mask = '0;
      if (sync_mask.exists(frame))
        mask = sync_mask[frame];
      else if (sync_errors.exists(frame)) begin
        wanted = sync_errors[frame];
        positions = new(longint'(seed) * 7919 + longint'(frame) * 104729);
        flipped = 0;
        while (flipped < wanted) begin
          position = positions.below(24);
          if (!mask[position]) begin
            mask[position] = 1'b1;
            flipped++;
          end
        end
      end
      number = 8'(first_frame_number + int'(frame));
      if (number_flip.exists(frame))
        number = number ^ 8'(number_flip[frame]);
      return {sync ^ mask, number};
    endfunction

    function void generate_frame(longint frame);
      bit buffer [0:1070];
      bit adjustable [0:1070];
      bit garbage;
      bit next_fixed;
      bit have_previous;
      logic [31:0] head;
      logic [31:0] word;
      int first_end;
      int last_end;
      int passes;
      bit changed;
      logic [23:0] window;
      int candidates [$];
      int pick;
      int gap;
      bit [1023:0] result;

      garbage = is_garbage(frame);
      next_fixed = !is_garbage(frame + 1);
      have_previous = frame > 0 && frame_of_slot[int'((frame - 1) & 7)] == frame - 1;

      for (int index = 0; index <= 1070; index++) begin
        buffer[index] = 1'b0;
        adjustable[index] = 1'b0;
      end
      if (have_previous)
        for (int index = 0; index < 23; index++)
          buffer[index] = frames[int'((frame - 1) & 7)][1023 - (1001 + index)];
      for (int chunk = 0; chunk < 32; chunk++) begin
        word = 32'(random.next());
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          buffer[23 + chunk * 32 + bit_index] = word[bit_index];
          adjustable[23 + chunk * 32 + bit_index] = 1'b1;
        end
      end
      if (!garbage) begin
        head = header(frame);
        for (int index = 0; index < 32; index++) begin
          buffer[23 + index] = head[31 - index];
          adjustable[23 + index] = 1'b0;
        end
      end
      if (next_fixed) begin
        head = header(frame + 1);
        for (int index = 0; index < 23; index++)
          buffer[1047 + index] = head[31 - index];
      end

      // window ending at buffer index e covers e-23 .. e
      first_end = have_previous ? 23 : 46;
      last_end = next_fixed ? 1069 : 1046;
      passes = 0;
      changed = 1'b1;
      while (changed && passes < 64) begin
        changed = 1'b0;
        passes++;
        window = '0;
        for (int index = first_end - 23; index < first_end; index++)
          window = {window[22:0], buffer[index]};
        for (int last = first_end; last <= last_end; last++) begin
          window = {window[22:0], buffer[last]};
          if (!garbage && last == 46)
            continue;
          gap = distance(window, pattern);
          if (gap >= REJECT_DISTANCE)
            continue;
          while (gap < REJECT_DISTANCE) begin
            candidates.delete();
            for (int index = 0; index < 24; index++)
              if (adjustable[last - 23 + index] && buffer[last - 23 + index] == pattern[23 - index])
                candidates.push_back(last - 23 + index);
            if (candidates.size() == 0)
              break;
            pick = candidates[random.below(candidates.size())];
            buffer[pick] = !buffer[pick];
            gap++;
            changed = 1'b1;
          end
          window = '0;
          for (int index = last - 23; index <= last; index++)
            window = {window[22:0], buffer[index]};
        end
      end

      for (int position = 0; position < 1024; position++)
        result[1023 - position] = buffer[23 + position];
      // a last bit of 0 lets a pattern that ends in a single 1 match one bit before the sync that follows
      if (tail_zero.exists(frame))
        result[0] = 1'b0;
      frames[int'(frame & 7)] = result;
      frame_of_slot[int'(frame & 7)] = frame;
    endfunction

    function void ensure(longint frame);
      while (next_frame <= frame) begin
        generate_frame(next_frame);
        next_frame++;
      end
    endfunction

    function bit bit_at(longint position);
      longint frame;
      frame = position >>> 10;
      ensure(frame);
      if (frame_of_slot[int'(frame & 7)] != frame)
        $fatal(1, "stream frame %0d evicted", frame);
      return frames[int'(frame & 7)][1023 - int'(position & 1023)];
    endfunction

    function logic [15:0] word_at(longint column);
      logic [15:0] word;
      for (int index = 0; index < 16; index++)
        word[15 - index] = bit_at(column * 16 + index);
      return word;
    endfunction
  endclass

  typedef struct {
    longint column;
    logic [15:0] word;
    logic [15:0] written;
    bit misaligned;
    real time_complete;
    int write_class;
    int run;
    longint last_bit;
    bit unerased_seen;
    bit erased_seen;
  } column_record_t;

  typedef struct {
    longint first;
    longint finish;
    real time_start;
    real time_loss;
    int kind;
    bit uncertain;
  } run_record_t;

  typedef struct {
    longint cycle;
    bit value;
    int cause;
  } lock_change_t;

  typedef struct {
    real time_event;
    longint cycle_event;
    int track;
    int interval;
    bit clear;
  } interval_event_t;

  typedef struct {
    real time_return;
    longint return_bit;
    bit pending;
  } return_record_t;

  // last clk_trk cycle that the track models have stepped
  longint model_cycle_seen = -1;

  // one track channel, bit by bit
  class TrackModel;
    int track;
    longint unwrap;
    TrackStream stream;
    bit enabled;
    logic [23:0] pattern;
    int threshold;
    int window;

    int state;
    logic [31:0] history;
    bit capturing;
    int capture_count;
    logic [7:0] candidate_number;
    int confirm_count;
    bit sync_ok;
    longint position;
    int fraction;
    int misses;
    longint tried_frame;
    bit accepted;
    int accept_count;
    longint relock_frame;
    bit writing;
    logic [15:0] word;
    bit column_zero_pending;
    longint column_zero;
    logic [15:0] column_zero_word;
    longint hit_cycle;
    longint hit_column;
    bit measure_valid;
    bit measure_poisoned;
    longint measure_start;
    int losses;
    int ambiguous_losses;
    longint live_count;
    bit uncertain_cycle;
    longint last_written;

    longint cycle;
    real now;

    column_record_t records [RECORDS];
    run_record_t runs [$];
    int current_run;
    lock_change_t lock_changes [$];
    interval_event_t interval_events [$];
    return_record_t returns [$];

    // det_locked comparison state
    bit lock_base;
    int lock_errors;

    function new(int index, longint unwrap_bits, TrackStream source);
      track = index;
      unwrap = unwrap_bits;
      stream = source;
      lock_base = 1'b0;
      lock_errors = 0;
      for (int slot = 0; slot < RECORDS; slot++)
        records[slot].column = -1;
      reset(0.0, 0);
    endfunction

    function void reset(real at, longint at_cycle);
      enabled = 1'b1;
      pattern = SYNC_PATTERN;
      threshold = 2;
      window = 10;
      state = SEARCH;
      history = '0;
      capturing = 1'b0;
      capture_count = 0;
      confirm_count = 0;
      sync_ok = 1'b0;
      position = 0;
      fraction = 0;
      misses = 0;
      tried_frame = -1;
      accepted = 1'b0;
      writing = 1'b0;
      column_zero_pending = 1'b0;
      hit_cycle = -1;
      measure_valid = 1'b0;
      measure_poisoned = 1'b0;
      losses = 0;
      ambiguous_losses = 0;
      live_count = 0;
      current_run = -1;
      last_written = -1;
      now = at;
      cycle = at_cycle;
    endfunction

    function bit match();
      return distance(history[23:0], pattern) <= threshold;
    endfunction

    function bit is_locked();
      return state == LOCKED;
    endfunction

    function void note_lock(bit value, int cause);
      lock_change_t change;
      change.cycle = cycle;
      change.value = value;
      change.cause = cause;
      lock_changes.push_back(change);
    endfunction

    function void set_state(int next, int cause);
      if ((state == LOCKED) != (next == LOCKED)) begin
        note_lock(next == LOCKED, cause);
        if (state == LOCKED) begin
          interval_event_t clear;
          clear.time_event = now;
          clear.cycle_event = cycle;
          clear.track = track;
          clear.interval = 0;
          clear.clear = 1'b1;
          interval_events.push_back(clear);
        end
      end
      state = next;
      if (next == LOCKED || next == HOLD || next == RELOCK)
        live_count = position >>> 4;
    endfunction

    // a loss event is any exit from LOCKED
    function void lose(int kind);
      if (state == LOCKED)
        losses++;
      column_zero_pending = 1'b0;
      // columns 0 and 1 are written in the cycles after the hit, and a loss in those cycles may leave either out
      if (hit_cycle >= 0 && cycle - hit_cycle <= 3)
        for (longint column = hit_column; column <= hit_column + 1; column++)
          if (records[int'(column & (RECORDS - 1))].column == column
              && records[int'(column & (RECORDS - 1))].write_class == COLUMN_WRITTEN)
            records[int'(column & (RECORDS - 1))].write_class = COLUMN_MAYBE;
      if (writing) begin
        writing = 1'b0;
        if (current_run >= 0) begin
          runs[current_run].finish = position >>> 4;
          runs[current_run].time_loss = now;
          runs[current_run].kind = kind;
          runs[current_run].uncertain = uncertain_cycle;
        end
      end
    endfunction

    function void start_run();
      run_record_t run;
      run.first = position >>> 4;
      run.finish = -1;
      run.time_start = now;
      run.time_loss = 0.0;
      run.kind = -1;
      run.uncertain = 1'b0;
      runs.push_back(run);
      current_run = runs.size() - 1;
    endfunction

    function void enter_locked(int cause);
      set_state(LOCKED, cause);
      misses = 0;
      writing = 1'b1;
      column_zero_pending = 1'b0;
      word = '0;
      measure_valid = 1'b1;
      measure_poisoned = 1'b0;
      measure_start = cycle;
      start_run();
    endfunction

    function void column_done(longint column, logic [15:0] value);
      int slot;
      slot = int'(column & (RECORDS - 1));
      // after a bit slip the words up to the next frame number check are written shifted, and
      // after a jump of the head they land on columns that the head never passed
      if (records[slot].column != column) begin
        records[slot].column = column;
        records[slot].time_complete = now;
        records[slot].last_bit = column * 16 + 15 - unwrap;
        records[slot].unerased_seen = 1'b0;
        records[slot].erased_seen = 1'b0;
        records[slot].misaligned = 1'b1;
      end else
        records[slot].misaligned = records[slot].word !== value;
      records[slot].written = value;
      if (uncertain_cycle)
        records[slot].write_class = COLUMN_MAYBE;
      else
        records[slot].write_class = COLUMN_WRITTEN;
      records[slot].run = current_run;
      last_written = column;
    endfunction

    function void hit();
      interval_event_t strobe;
      misses = 0;
      if (measure_valid) begin
        strobe.time_event = now;
        strobe.cycle_event = cycle;
        strobe.track = track;
        strobe.interval = int'((cycle - measure_start) > 4095 || measure_poisoned ? 4095 : (cycle - measure_start));
        strobe.clear = 1'b0;
        interval_events.push_back(strobe);
      end
      measure_valid = 1'b1;
      measure_poisoned = 1'b0;
      measure_start = cycle;
    endfunction

    // every miss in LOCKED stops writing; the window of this frame counts as tried
    function void locked_miss(int cause);
      longint column_one;
      measure_valid = 1'b0;
      misses++;
      lose(LOSS_MISS);
      column_one = (position >>> 4) - 1;
      if (last_written == column_one)
        records[int'(column_one & (RECORDS - 1))].write_class = COLUMN_ABSENT;
      tried_frame = (position - 1) >>> 10;
      accepted = 1'b0;
      if (misses >= 2) begin
        set_state(SEARCH, cause);
        capturing = 1'b0;
      end else
        set_state(RELOCK, cause);
    endfunction

    function void relock_miss(longint frame);
      misses++;
      accepted = 1'b0;
      tried_frame = frame;
      if (misses >= 2) begin
        set_state(SEARCH, CAUSE_MISS_SYNC);
        capturing = 1'b0;
      end
    endfunction

    function void receive(bit value, longint stream_bit);
      int phase;
      bit found;
      longint here;

      history = {history[30:0], value};
      found = match();
      here = stream_bit + unwrap;
      case (state)
        SEARCH: begin
          if (capturing) begin
            capture_count++;
            if (capture_count == 8) begin
              candidate_number = history[7:0];
              state = CONFIRM;
              confirm_count = 8;
            end
          end else if (found) begin
            capturing = 1'b1;
            capture_count = 0;
          end
        end
        CONFIRM: begin
          confirm_count++;
          if (confirm_count == 1024)
            sync_ok = found;
          else if (confirm_count == 1032) begin
            if (sync_ok && history[7:0] == candidate_number + 8'd1) begin
              if ((here & 1023) != 31)
                $fatal(1, "track %0d confirmed away from frame position 31", track);
              position = here + 1;
              enter_locked(CAUSE_CONFIRM);
            end else begin
              state = SEARCH;
              capturing = 1'b0;
            end
          end
        end
        LOCKED: begin
          phase = int'(position & 1023);
          // column 0 ends before the sync and frame number checks, so its word waits for the hit
          if (writing) begin
            word = {word[14:0], value};
            if (phase == 15) begin
              column_zero_pending = 1'b1;
              column_zero = position >>> 4;
              column_zero_word = word;
            end else if ((phase & 15) == 15)
              column_done(position >>> 4, word);
          end
          if (phase == 23)
            sync_ok = found;
          position++;
          live_count = position >>> 4;
          if (phase == 31) begin
            if (sync_ok && history[7:0] == 8'((position - 1) >>> 10)) begin
              if (column_zero_pending) begin
                column_done(column_zero, column_zero_word);
                records[int'(column_zero & (RECORDS - 1))].time_complete = now;
                column_zero_pending = 1'b0;
              end
              hit_cycle = cycle;
              hit_column = (position >>> 4) - 2;
              hit();
            end else
              locked_miss(sync_ok ? CAUSE_MISS_NUMBER : CAUSE_MISS_SYNC);
          end
        end
        RELOCK: begin
          phase = int'(position & 1023);
          position++;
          live_count = position >>> 4;
          if (!accepted) begin
            if (phase >= 23 - window && phase <= 23 + window && ((position - 1) >>> 10) != tried_frame) begin
              if (found) begin
                accepted = 1'b1;
                accept_count = 0;
                relock_frame = (position - 1) >>> 10;
              end else if (phase == 23 + window)
                relock_miss((position - 1) >>> 10);
            end
          end else begin
            accept_count++;
            if (accept_count == 8) begin
              accepted = 1'b0;
              if (history[7:0] == 8'(relock_frame)) begin
                if (here != relock_frame * 1024 + 31)
                  $fatal(1, "track %0d relocked at stream bit %0d against prediction %0d", track, here, relock_frame * 1024 + 31);
                position = relock_frame * 1024 + 32;
                live_count = position >>> 4;
                enter_locked(CAUSE_RELOCK);
              end else
                relock_miss(relock_frame);
            end
          end
        end
        default: ;
      endcase
    endfunction

    function void flywheel(int integrator);
      int sum;
      sum = fraction + integrator;
      position += longint'(sum >>> 16);
      fraction = sum & 16'hFFFF;
      live_count = position >>> 4;
    endfunction

    function void mark_return(longint stream_first);
      return_record_t entry;
      entry.time_return = now;
      entry.return_bit = stream_first;
      entry.pending = 1'b1;
      returns.push_back(entry);
    endfunction

    function void create_record(longint stream_bit, real at, bit uncertain);
      longint column;
      int slot;
      column = (stream_bit >>> 4) + unwrap / 16;
      slot = int'(column & (RECORDS - 1));
      // after a repeated bit the track completes a column before the head passes its last bit
      if (records[slot].column == column && records[slot].write_class != COLUMN_ABSENT) begin
        records[slot].word = stream.word_at(stream_bit >>> 4);
        records[slot].misaligned = records[slot].written !== records[slot].word;
        return;
      end
      records[slot].column = column;
      records[slot].word = stream.word_at(stream_bit >>> 4);
      records[slot].written = records[slot].word;
      records[slot].misaligned = 1'b0;
      records[slot].time_complete = at;
      records[slot].write_class = uncertain ? COLUMN_MAYBE : COLUMN_ABSENT;
      records[slot].run = -1;
      records[slot].last_bit = stream_bit;
      records[slot].unerased_seen = 1'b0;
      records[slot].erased_seen = 1'b0;
    endfunction

    // det_locked at cycle against the changes noted so far; message is empty when it agrees
    function void compare_lock(longint at_cycle, bit now_value, bit before_value, bit skip, int latency_max,
                               ref int latency [CAUSE_COUNT], output string message);
      bit value;
      bit unknown;
      bit learning;
      int learn_index;
      longint age;
      lock_change_t change;

      message = "";
      value = lock_base;
      unknown = 1'b0;
      learning = 1'b0;
      learn_index = -1;
      for (int index = 0; index < lock_changes.size(); index++) begin
        change = lock_changes[index];
        if (change.cycle > at_cycle)
          break;
        age = at_cycle - change.cycle;
        if (change.cause == CAUSE_FORCED) begin
          value = change.value;
          if (age < 2 * latency_max)
            unknown = 1'b1;
        end else if (latency[change.cause] >= 0) begin
          if (age >= latency[change.cause])
            value = change.value;
        end else begin
          if (age >= latency_max) begin
            value = change.value;
            message = $sformatf("track %0d det_locked did not follow the model's change to %0d (cause %0d) within %0d cycles",
                                track, change.value, change.cause, latency_max);
            latency[change.cause] = latency_max;
          end else begin
            learning = 1'b1;
            learn_index = index;
            value = change.value;
          end
        end
      end
      if (skip)
        unknown = 1'b1;

      if (learning && !unknown) begin
        change = lock_changes[learn_index];
        if (now_value == change.value && before_value != change.value) begin
          latency[change.cause] = int'(at_cycle - change.cycle);
          $display("note: det_locked latency for cause %0d is %0d cycles", change.cause, latency[change.cause]);
        end
      end else if (!unknown && now_value != value && message == "") begin
        lock_errors++;
        if (lock_errors <= 3)
          message = $sformatf("track %0d det_locked is %0d at clk_trk cycle %0d, the model gives %0d (state %0d)",
                              track, now_value, at_cycle, value, state);
        else
          message = "more";
      end

      while (lock_changes.size() > 0) begin
        change = lock_changes[0];
        if (at_cycle - change.cycle > 2 * latency_max) begin
          lock_base = change.value;
          void'(lock_changes.pop_front());
        end else
          break;
      end
    endfunction

    function void step(longint at_cycle, real at, logic [1:0] bits, int count, bit dropout,
                       longint stream_first, int integrator, bit uncertain, output int state_now,
                       output longint count_now);
      step_body(at_cycle, at, bits, count, dropout, stream_first, integrator, uncertain);
      state_now = state;
      count_now = live_count;
    endfunction

    function void step_body(longint at_cycle, real at, logic [1:0] bits, int count, bit dropout,
                            longint stream_first, int integrator, bit uncertain);
      for (int index = 0; index < count; index++)
        if (((stream_first + index) & 15) == 15)
          create_record(stream_first + index, at, uncertain);
      cycle = at_cycle;
      model_cycle_seen = at_cycle;
      now = at;
      uncertain_cycle = uncertain;
      if (!enabled) begin
        if (state != SEARCH) begin
          lose(LOSS_DISABLE);
          set_state(SEARCH, CAUSE_FORCED);
        end
        capturing = 1'b0;
        return;
      end
      if (dropout) begin
        case (state)
          LOCKED: begin
            lose(LOSS_DROPOUT);
            set_state(HOLD, CAUSE_DROPOUT);
            fraction = 0;
            misses = 0;
            accepted = 1'b0;
          end
          RELOCK: begin
            set_state(HOLD, CAUSE_DROPOUT);
            fraction = 0;
            misses = 0;
            accepted = 1'b0;
          end
          CONFIRM: begin
            state = SEARCH;
            capturing = 1'b0;
          end
          SEARCH:
            capturing = 1'b0;
          default: ;
        endcase
        if (state == HOLD)
          flywheel(integrator);
        return;
      end
      if (state == HOLD) begin
        set_state(RELOCK, CAUSE_RELOCK);
        misses = 0;
        accepted = 1'b0;
        tried_frame = -1;
        mark_return(stream_first);
      end
      for (int index = 0; index < count; index++)
        receive(bits[index], stream_first + index);
    endfunction
  endclass

  // proportional-integral loop with the integrator preset after a dropout; several
  // candidates are followed while the preset value is not yet known
  class LoopModel;
    int kp;
    int ki;
    bit enabled;
    int integrators [8];
    int phases [8];
    int size;
    bit dropout_before;
    bit failed;

    function new();
      kp = 2;
      ki = 0;
      enabled = 1'b1;
      reset();
    endfunction

    function void reset();
      integrators[0] = INTEGRATOR_RESET;
      phases[0] = 0;
      size = 1;
      dropout_before = 1'b0;
      failed = 1'b0;
    endfunction

    function int integrator();
      return integrators[0];
    endfunction

    // returns 1 when some candidate gives the observed phase word
    function bit step(logic signed [7:0] error, bit dropout, ref int presets [$], input logic [9:0] observed,
                      output logic [9:0] expected);
      int next_integrators [16];
      int next_phases [16];
      int count;
      int kept;
      int proportional;
      int integral;
      int value;
      int phase;
      bit duplicate;

      proportional = int'(error) <<< kp;
      integral = int'(error) <<< ki;
      count = 0;
      for (int index = 0; index < size; index++) begin
        if (!enabled) begin
          next_integrators[count] = INTEGRATOR_RESET;
          next_phases[count] = 0;
          count++;
        end else if (dropout) begin
          next_integrators[count] = integrators[index];
          next_phases[count] = (phases[index] + (integrators[index] & 16'hFFFF)) & 16'hFFFF;
          count++;
        end else if (dropout_before) begin
          phase = (phases[index] + (integrators[index] & 16'hFFFF) + proportional) & 16'hFFFF;
          foreach (presets[preset])
            if (count < 16) begin
              next_integrators[count] = presets[preset];
              next_phases[count] = phase;
              count++;
            end
        end else begin
          value = integrators[index] + integral;
          if (value < 0)
            value = 0;
          if (value > INTEGRATOR_MAX)
            value = INTEGRATOR_MAX;
          next_integrators[count] = value;
          next_phases[count] = (phases[index] + (integrators[index] & 16'hFFFF) + proportional) & 16'hFFFF;
          count++;
        end
      end
      dropout_before = dropout && enabled;

      expected = 10'(next_phases[0] >>> 6);
      kept = 0;
      for (int index = 0; index < count; index++) begin
        if (10'(next_phases[index] >>> 6) != observed)
          continue;
        duplicate = 1'b0;
        for (int seen = 0; seen < kept; seen++)
          if (integrators[seen] == next_integrators[index] && phases[seen] == next_phases[index])
            duplicate = 1'b1;
        if (!duplicate && kept < 8) begin
          integrators[kept] = next_integrators[index];
          phases[kept] = next_phases[index];
          kept++;
        end
      end
      if (kept == 0) begin
        integrators[0] = next_integrators[0];
        phases[0] = next_phases[0];
        size = 1;
        return 1'b0;
      end
      size = kept;
      return 1'b1;
    endfunction
  endclass

  // velocity estimator, followed for every allowed INTERVALS (4 to 8) at once
  // A track's clear reaches the estimator some cycles after a strobe of the same cycle, so the inputs are also
  // followed for each lag of the clears from 0 to CLEAR_LAGS - 1 cycles. All events that reach the estimator in one
  // cycle are applied together, and every recorded value is the estimate of the inputs after one such cycle.
  localparam int CLEAR_LAGS = 5;

  class Estimator;
    // queues of the lags side by side, in arrays of a power of two so that Verilator indexes them in place
    int intervals [8 * TRACKS][$];
    interval_event_t waiting [$];
    int finished [$];
    bit preset_mode [CLEAR_LAGS][4:8];
    int value [CLEAR_LAGS][4:8];
    int tracks [CLEAR_LAGS][4:8];
    real lag_time [8 * 16][$];
    int lag_value [8 * 16][$];
    int lag_tracks [8 * 16][$];
    int preset;
    real history_time [16][$];
    int history_value [16][$];
    int history_tracks [16][$];
    bit candidate [4:8];

    function new();
      for (int count = 4; count <= 8; count++)
        candidate[count] = 1'b1;
      reset(0.0);
    endfunction

    function void record(int lag, int count, real at);
      lag_time[lag * 16 + count].push_back(at);
      lag_value[lag * 16 + count].push_back(value[lag][count]);
      lag_tracks[lag * 16 + count].push_back(tracks[lag][count]);
      history_time[count].push_back(at);
      history_value[count].push_back(value[lag][count]);
      history_tracks[count].push_back(tracks[lag][count]);
    endfunction

    function void reset(real at);
      preset = 16'h8000;
      waiting.delete();
      finished.delete();
      for (int lag = 0; lag < CLEAR_LAGS; lag++) begin
        for (int track = 0; track < TRACKS; track++)
          intervals[lag * TRACKS + track].delete();
        for (int count = 4; count <= 8; count++) begin
          preset_mode[lag][count] = 1'b1;
          value[lag][count] = preset << 2;
          tracks[lag][count] = 0;
          record(lag, count, at);
        end
      end
    endfunction

    function void recompute(int lag, real at);
      longint sum;
      longint total;
      longint quotient;
      int largest;
      int smallest;
      int qualifying;
      int size;
      for (int count = 4; count <= 8; count++) begin
        total = 0;
        qualifying = 0;
        for (int track = 0; track < TRACKS; track++) begin
          size = intervals[lag * TRACKS + track].size();
          if (size < count)
            continue;
          sum = 0;
          largest = 0;
          smallest = 1 << 30;
          for (int index = size - count; index < size; index++) begin
            sum += intervals[lag * TRACKS + track][index];
            if (intervals[lag * TRACKS + track][index] > largest)
              largest = intervals[lag * TRACKS + track][index];
            if (intervals[lag * TRACKS + track][index] < smallest)
              smallest = intervals[lag * TRACKS + track][index];
          end
          total += sum - largest - smallest;
          qualifying++;
        end
        if (qualifying > 0 && total > 0) begin
          quotient = (longint'(1) << 26) * qualifying * (count - 2) / total;
          if (quotient > INTEGRATOR_MAX)
            quotient = INTEGRATOR_MAX;
          preset_mode[lag][count] = 1'b0;
          if (value[lag][count] != int'(quotient) || tracks[lag][count] != qualifying) begin
            value[lag][count] = int'(quotient);
            tracks[lag][count] = qualifying;
            record(lag, count, at);
          end
        end else if (preset_mode[lag][count] && value[lag][count] != preset << 2) begin
          value[lag][count] = preset << 2;
          record(lag, count, at);
        end
      end
    endfunction

    function longint effective(interval_event_t entry, int lag);
      return entry.cycle_event + (entry.clear ? lag : 0);
    endfunction

    // events that reach the estimator up to cycle through are final
    function void settle(longint through);
      longint earliest;
      longint cycle;
      real at;
      int size;
      int slot;
      int value_new;
      interval_event_t entry;
      size = waiting.size();
      for (int lag = 0; lag < CLEAR_LAGS; lag++)
        for (int group = 0; group < size; group++) begin
          earliest = -1;
          for (int index = 0; index < size; index++) begin
            cycle = effective(waiting[index], lag);
            if (finished[index][lag] == 1'b0 && (earliest < 0 || cycle < earliest))
              earliest = cycle;
          end
          if (earliest < 0 || earliest > through)
            break;
          at = 0.0;
          for (int index = 0; index < size; index++) begin
            entry = waiting[index];
            if (finished[index][lag] == 1'b0 && effective(entry, lag) == earliest) begin
              finished[index] = finished[index] | (1 << lag);
              if (entry.time_event > at)
                at = entry.time_event;
              slot = lag * TRACKS + entry.track;
              value_new = entry.interval;
              if (entry.clear)
                intervals[slot].delete();
              else begin
                intervals[slot].push_back(value_new);
                while (intervals[slot].size() > 8)
                  void'(intervals[slot].pop_front());
              end
            end
          end
          recompute(lag, at);
        end
      while (waiting.size() > 0 && finished[0] == (1 << CLEAR_LAGS) - 1) begin
        void'(waiting.pop_front());
        void'(finished.pop_front());
      end
    endfunction

    function void apply(interval_event_t event_entry);
      settle(event_entry.cycle_event - 1);
      waiting.push_back(event_entry);
      finished.push_back(0);
    endfunction

    function int intervals_held(int track);
      settle(model_cycle_seen);
      return intervals[track].size();
    endfunction

    function void set_preset(real at, int register_value);
      settle(model_cycle_seen);
      preset = register_value & 16'hFFFF;
      for (int lag = 0; lag < CLEAR_LAGS; lag++)
        recompute(lag, at);
    endfunction

    // values of est_velocity that may be seen at some time in [early, late]
    function void allowed(int count, real early, real late, ref int values [$], ref int counts [$]);
      int start;
      settle(model_cycle_seen);
      for (int lag = 0; lag < CLEAR_LAGS; lag++) begin
        start = 0;
        for (int index = 0; index < lag_time[lag * 16 + count].size(); index++)
          if (lag_time[lag * 16 + count][index] <= early)
            start = index;
        for (int index = start; index < lag_time[lag * 16 + count].size(); index++) begin
          if (lag_time[lag * 16 + count][index] > late)
            break;
          values.push_back(lag_value[lag * 16 + count][index]);
          counts.push_back(lag_tracks[lag * 16 + count][index]);
        end
      end
    endfunction

    function void presets(real early, real late, ref int values [$]);
      int found [$];
      int counts [$];
      bit seen;
      for (int count = 4; count <= 8; count++) begin
        if (!candidate[count])
          continue;
        found.delete();
        allowed(count, early, late, found, counts);
        foreach (found[index]) begin
          seen = 1'b0;
          foreach (values[known])
            if (values[known] == found[index])
              seen = 1'b1;
          if (!seen)
            values.push_back(found[index]);
        end
      end
    endfunction

    function void prune_history(real oldest);
      for (int count = 4; count <= 8; count++) begin
        for (int lag = 0; lag < CLEAR_LAGS; lag++)
          while (lag_time[lag * 16 + count].size() > 2 && lag_time[lag * 16 + count][1] < oldest) begin
            void'(lag_time[lag * 16 + count].pop_front());
            void'(lag_value[lag * 16 + count].pop_front());
            void'(lag_tracks[lag * 16 + count].pop_front());
          end
        while (history_time[count].size() > 2 && history_time[count][1] < oldest) begin
          void'(history_time[count].pop_front());
          void'(history_value[count].pop_front());
          void'(history_tracks[count].pop_front());
        end
      end
    endfunction
  endclass

endpackage
