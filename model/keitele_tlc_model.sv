package keitele_tlc_model;

  localparam int PAIRS = 256;
  localparam int ANGLES = 12;
  localparam int LANES = 2;
  localparam longint POWER_WRITE_EDGE = 5;
  localparam longint COEF_WRITE_EDGE = 10;
  localparam longint READ_EDGE = 1;

  typedef struct {
    logic [63:0] data;
    bit          first;
    longint      cycle;
    int          chirp;
    int          pair;
    int          angle;
    bit          bypass;
    bit          frozen;
    longint      signal_power;
    bit          seen;
    longint      seen_cycle;
  } residual_t;

  typedef struct {
    longint      due;
    int          chirp;
    bit          is_coef;
    int          lane;
    int          angle;
    int          pair;
    logic [31:0] data;
  } write_t;

  typedef struct {
    int  step;
    int  angle_count;
    bit  bypass;
    bit  restart;
    bit  freeze;
  } settings_t;

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int floor_log2(longint value);
    int result = -1;
    while (value > 0) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic logic [15:0] power_encode(longint value);
    int exponent;
    longint mantissa;
    if (value < 2048)
      return {5'd0, 11'(value)};
    exponent = floor_log2(value) - 10;
    mantissa = value >> exponent;
    return {5'(exponent), 11'(mantissa)};
  endfunction

  function automatic longint power_decode(logic [15:0] word);
    longint mantissa = longint'(word[10:0]);
    return mantissa << word[15:11];
  endfunction

  function automatic int angle_count_of(logic [3:0] field);
    if (field == 0 || field > 12)
      return 12;
    return int'(field);
  endfunction

  function automatic longint field16(logic [127:0] data, int offset);
    return longint'($signed(data[offset +: 16]));
  endfunction

  // coefficient macros 6 * lane + angle / 2 at address {angle[0], pair}, then the power macros as 12 and 13
  function automatic int store_macro(write_t write);
    return write.is_coef ? 6 * write.lane + write.angle / 2 : 12 + write.lane;
  endfunction

  function automatic int store_word(write_t write);
    return write.is_coef ? 256 * (write.angle % 2) + write.pair : write.pair;
  endfunction

  class tlc_model;

    logic [31:0] coef [LANES][ANGLES][PAIRS];
    bit          coef_known [LANES][ANGLES][PAIRS];
    logic [15:0] power [LANES][PAIRS];
    bit          power_known [LANES][PAIRS];
    write_t      pending [$];
    write_t      performed [$];
    bit          keep_performed;

    bit          angle_flag [ANGLES];
    bit          power_flag;

    settings_t   shadow;
    settings_t   active;

    bit          chirp_open;
    bit          sequence_fresh;
    int          pair;
    int          angle;
    int          chirp;
    int          chirps_started;
    bit          align_error;
    bit          align_unknown;

    residual_t   out [$];
    string       problems [$];

    function new();
      reset();
    endfunction

    function void forget_stores();
      foreach (coef_known[lane, a, n])
        coef_known[lane][a][n] = 0;
      foreach (power_known[lane, n])
        power_known[lane][n] = 0;
      pending.delete();
      performed.delete();
    endfunction

    function void clear_flags();
      foreach (angle_flag[a])
        angle_flag[a] = 0;
      power_flag = 0;
    endfunction

    // rst_core_n, or the core reset that follows leaving scan mode
    function void reset();
      forget_stores();
      clear_flags();
      shadow.step = 4;
      shadow.angle_count = 12;
      shadow.bypass = 0;
      shadow.restart = 0;
      shadow.freeze = 0;
      active = shadow;
      chirp_open = 0;
      sequence_fresh = 1;
      pair = 0;
      angle = 0;
      align_error = 0;
      align_unknown = 0;
      out.delete();
    endfunction

    // a chirp cut by BIST mode keeps its writes, and whether it counts as an alignment error is left open
    function void close_chirp();
      if (chirp_open && !align_error)
        align_unknown = 1;
      commit_all();
      chirp_open = 0;
    endfunction

    // start of an MBIST run, after every accepted write has reached its macro
    function void mbist_start();
      close_chirp();
      forget_stores();
      clear_flags();
      sequence_fresh = 1;
    endfunction

    // the input reopens after BIST mode and drops beats until the next first beat
    function void bist_exit();
      close_chirp();
    endfunction

    function bit align_expected(output bit known);
      known = !align_unknown || align_error;
      return align_error;
    endfunction

    function void problem(string text);
      problems.push_back(text);
    endfunction

    function void commit_all();
      foreach (pending[i])
        commit(pending[i]);
      pending.delete();
    endfunction

    function void commit(write_t write);
      if (keep_performed)
        performed.push_back(write);
      if (write.is_coef) begin
        coef[write.lane][write.angle][write.pair] = write.data;
        coef_known[write.lane][write.angle][write.pair] = 1;
      end else begin
        power[write.lane][write.pair] = write.data[15:0];
        power_known[write.lane][write.pair] = 1;
      end
    endfunction

    // writes due before the read edge are in the macro when the beat reads it
    function void commit_until(longint read_cycle);
      write_t keep [$];
      foreach (pending[i]) begin
        if (pending[i].due < read_cycle)
          commit(pending[i]);
        else
          keep.push_back(pending[i]);
      end
      pending = keep;
    endfunction

    function void cancel_chirp(int broken, longint first_cycle);
      write_t keep [$];
      foreach (pending[i]) begin
        if (pending[i].chirp == broken && pending[i].due > first_cycle)
          continue;
        keep.push_back(pending[i]);
      end
      pending = keep;
    endfunction

    function void check_read(bit is_coef, int lane, int read_angle, int read_pair, longint read_cycle);
      foreach (pending[i]) begin
        if (pending[i].is_coef != is_coef || pending[i].lane != lane || pending[i].pair != read_pair)
          continue;
        if (is_coef && pending[i].angle != read_angle)
          continue;
        if (pending[i].due == read_cycle)
          problem($sformatf("predicted collision: %s lane %0d angle %0d pair %0d read and written at edge %0d",
                            is_coef ? "coefficient" : "power", lane, read_angle, read_pair, read_cycle));
        else
          problem($sformatf("predicted stale read: %s lane %0d angle %0d pair %0d read at edge %0d before its write at %0d",
                            is_coef ? "coefficient" : "power", lane, read_angle, read_pair, read_cycle, pending[i].due));
      end
    endfunction

    function void start_chirp(longint cycle);
      if (chirp_open) begin
        align_error = 1;
        align_unknown = 0;
        cancel_chirp(chirp, cycle);
      end
      active.step = shadow.step;
      active.angle_count = shadow.angle_count;
      active.bypass = shadow.bypass;
      active.freeze = shadow.freeze;
      if (shadow.restart) begin
        clear_flags();
        sequence_fresh = 1;
        shadow.restart = 0;
      end
      if (sequence_fresh)
        angle = 0;
      else if (angle + 1 >= active.angle_count)
        angle = 0;
      else
        angle = angle + 1;
      sequence_fresh = 0;
      chirp_open = 1;
      pair = 0;
      chirp = chirps_started;
      chirps_started++;
    endfunction

    // one accepted beat; returns 1 when it gives a residual
    function bit accept(logic [127:0] data, bit first, bit is_config, longint cycle);
      residual_t result;
      longint signal_power = 0;
      bit sampled_angle_flag;
      bit sampled_power_flag;
      bit adapting;

      if (is_config) begin
        shadow.step = int'(data[3:0]);
        shadow.angle_count = angle_count_of(data[7:4]);
        shadow.bypass = data[8];
        shadow.restart = data[9];
        shadow.freeze = data[10];
        return 0;
      end

      if (first)
        start_chirp(cycle);
      else if (!chirp_open) begin
        align_error = 1;
        align_unknown = 0;
        return 0;
      end

      sampled_angle_flag = angle_flag[angle];
      sampled_power_flag = power_flag;
      adapting = !active.bypass && !active.freeze;
      commit_until(cycle + READ_EDGE);

      for (int lane = 0; lane < LANES; lane++) begin
        longint xi = field16(data, 64 * lane);
        longint xq = field16(data, 64 * lane + 16);
        longint ri = field16(data, 64 * lane + 32);
        longint rq = field16(data, 64 * lane + 48);
        longint ci = 0;
        longint cq = 0;
        longint pi, pq, ei, eq;
        signal_power += xi * xi + xq * xq;

        // a set flag means a complete chirp at this angle wrote every word, so no power-up contents are needed
        if (!active.bypass && sampled_angle_flag) begin
          check_read(1, lane, angle, pair, cycle + READ_EDGE);
          if (!coef_known[lane][angle][pair])
            problem($sformatf("coefficient lane %0d angle %0d pair %0d read before any write", lane, angle, pair));
          ci = longint'($signed(coef[lane][angle][pair][15:0]));
          cq = longint'($signed(coef[lane][angle][pair][31:16]));
        end

        pi = ci * ri - cq * rq;
        pq = ci * rq + cq * ri;
        ei = sat16((xi * 8192 - pi + 4096) >>> 13);
        eq = sat16((xq * 8192 - pq + 4096) >>> 13);
        result.data[32 * lane +: 16] = 16'(ei);
        result.data[32 * lane + 16 +: 16] = 16'(eq);

        if (adapting) begin
          longint weight = ri * ri + rq * rq;
          longint power_new;
          longint power_used;
          longint normalizer;
          logic [15:0] power_word;
          logic [31:0] coef_word;
          write_t write;

          if (sampled_power_flag) begin
            longint power_old;
            check_read(0, lane, angle, pair, cycle + READ_EDGE);
            if (!power_known[lane][pair])
              problem($sformatf("power lane %0d pair %0d read before any write", lane, pair));
            power_old = power_decode(power[lane][pair]);
            power_new = power_old + ((weight - power_old) >>> 4);
          end else
            power_new = weight;
          power_word = power_encode(power_new);
          power_used = power_decode(power_word);

          if (sampled_power_flag) begin
            longint gi = ei * ri + eq * rq;
            longint gq = eq * ri - ei * rq;
            int shift;
            longint half;
            normalizer = power_used > 8192 ? power_used : 8192;
            shift = floor_log2(normalizer) - 13 + active.step;
            half = shift > 0 ? (longint'(1) << (shift - 1)) : 0;
            coef_word[15:0] = 16'(sat16(ci + ((gi + half) >>> shift)));
            coef_word[31:16] = 16'(sat16(cq + ((gq + half) >>> shift)));
          end else
            coef_word = 0;

          write.chirp = chirp;
          write.lane = lane;
          write.angle = angle;
          write.pair = pair;
          write.is_coef = 0;
          write.due = cycle + POWER_WRITE_EDGE;
          write.data = {16'd0, power_word};
          pending.push_back(write);
          write.is_coef = 1;
          write.due = cycle + COEF_WRITE_EDGE;
          write.data = coef_word;
          pending.push_back(write);
        end
      end

      result.first = first;
      result.cycle = cycle;
      result.chirp = chirp;
      result.pair = pair;
      result.angle = angle;
      result.bypass = active.bypass;
      result.frozen = active.freeze && !active.bypass;
      result.signal_power = signal_power;
      result.seen = 0;
      result.seen_cycle = 0;
      out.push_back(result);

      pair++;
      if (pair == PAIRS) begin
        chirp_open = 0;
        if (adapting) begin
          angle_flag[angle] = 1;
          power_flag = 1;
        end
      end
      return 1;
    endfunction

  endclass

endpackage
