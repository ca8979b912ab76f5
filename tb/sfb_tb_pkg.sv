// Reference model, schedule builder and vector layout for the Baldachin-SFB testbench.
package sfb_tb_pkg;

  import sfb_pkg::*;

  // VECTOR LAYOUT (model/gen_vectors.py)
  localparam int VECTOR_WORDS = 'h8000;
  localparam logic [31:0] FORMAT_TAG = 32'h5FB0_0001;
  localparam int STREAM_BASE = 'h0010;
  localparam int STREAM_WORDS = 8;
  localparam int TABLE_BASE_A = 'h0100;
  localparam int TABLE_BASE_B = 'h0400;
  localparam logic [31:0] NO_SWAP = 32'hFFFF_FFFF;

  // TIMEBASE
  localparam int ROUND_CYCLES = 8;
  localparam int LEVEL_OFFSET = 3;
  localparam int OUTPUT_OFFSET = 48;

  function automatic int bitrev(int value, int bits);
    int result = 0;
    for (int i = 0; i < bits; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  function automatic int log2_width(int width);
    case (width)
      1: return 0;
      2: return 1;
      4: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int ingress(int value, int gain);
    return sat16((longint'(value) * gain + 32) >>> 6);
  endfunction

  function automatic bit full_scale(logic [31:0] data);
    return data[31:16] inside {16'h7FFF, 16'h8000} || data[15:0] inside {16'h7FFF, 16'h8000};
  endfunction

  function automatic int upper16(logic [31:0] data);
    return int'($signed(data[31:16]));
  endfunction

  function automatic int lower16(logic [31:0] data);
    return int'($signed(data[15:0]));
  endfunction

  function automatic logic [31:0] pack16(int i, int q);
    logic [15:0] i16 = 16'(i);
    logic [15:0] q16 = 16'(q);
    return {i16, q16};
  endfunction

  function automatic logic [15:0] sched_word(bit valid, bit forward, int child, int lag);
    logic [2:0] child3 = 3'(child);
    logic [5:0] lag6 = 6'(lag);
    return {valid, forward, child3, lag6, 5'b0};
  endfunction

  function automatic int lag_of(int level, int width);
    int delay = 2 * HB_K + 1;
    if (level == 2) return width == 2 ? delay : 0;
    if (width == 4) return 3 * delay;
    if (width == 8) return (7 * delay - 1) / 2;
    return 0;
  endfunction

  // SCHEDULE BUILDER
  // widths[u] is the width of the slot covering unit u (1 for a free unit).
  // With shuffle set, every round takes its own legal order, drawn from seed.
  class sfb_schedule;
    logic [15:0] words[3][256];
    int unsigned state;

    function int draw(int range);
      state = state * 1103515245 + 12345;
      return int'((state >> 16) % range);
    endfunction

    function void build(int widths[8], int frame_len, bit shuffle, int unsigned seed);
      state = seed;
      for (int round_index = 0; round_index < frame_len / ROUND_CYCLES; round_index++) begin
        int nodes1[4] = '{0, 1, 2, 3};
        int nodes2[2][2] = '{'{0, 1}, '{0, 1}};
        int entry = ROUND_CYCLES * round_index;
        if (shuffle) begin
          for (int i = 3; i > 0; i--) begin
            int j = draw(i + 1);
            int held = nodes1[i];
            nodes1[i] = nodes1[j];
            nodes1[j] = held;
          end
          for (int half = 0; half < 2; half++) begin
            if (draw(2) == 1) nodes2[half] = '{1, 0};
          end
        end

        for (int pair = 0; pair < 4; pair++) begin
          int node = nodes1[pair];
          int swap = shuffle ? draw(2) : 0;
          for (int k = 0; k < 2; k++) begin
            int child = 2 * node + (k ^ swap);
            words[0][entry + 2 * pair + k] = sched_word(1, widths[2 * node] >= 2, child, 0);
          end
        end

        for (int half = 0; half < 2; half++) begin
          for (int pair = 0; pair < 2; pair++) begin
            int node = nodes2[half][pair];
            int swap = shuffle ? draw(2) : 0;
            for (int k = 0; k < 2; k++) begin
              int child = 2 * node + (k ^ swap);
              int width = widths[2 * child];
              words[1][entry + 4 * half + 2 * pair + k] =
                sched_word(1, width >= 4, child, lag_of(2, width));
            end
          end
        end

        for (int pair = 0; pair < 4; pair++) begin
          int swap = shuffle ? draw(2) : 0;
          for (int k = 0; k < 2; k++) begin
            int child = k ^ swap;
            int width = widths[4 * child];
            words[2][entry + 2 * pair + k] = sched_word(1, width == 8, child, lag_of(3, width));
          end
        end
      end
    endfunction
  endclass

  // ONE ENABLED PERIOD OF A SLOT
  class sfb_stream;
    int slot;
    int width;
    int base;
    int gain;
    int start_round = -1;
    int gap_before[$];                 // read rounds before each gap
    int gap_length[$];                 // zero rounds in each gap
    logic [31:0] data[$];              // {I, Q}, 12-bit values sign-extended to 16 bits

    function new(int slot, int width, int base, int gain);
      this.slot = slot;
      this.width = width;
      this.base = base;
      this.gain = gain;
    endfunction

    function int rounds();
      return data.size() / width;
    endfunction

    // Round in which read number `read` of this slot takes place
    function int read_round(int read);
      int result = start_round + read;
      for (int g = 0; g < gap_before.size(); g++) begin
        if (gap_before[g] <= read) result += gap_length[g];
      end
      return result;
    endfunction
  endclass

  // INDEX-DOMAIN MODEL
  class sfb_model;
    int frame_len = 8;
    logic [15:0] tables[$];            // 768 words a set, levels 1 to 3
    longint swap_t[$];                 // cycle at which set k+1 becomes active
    sfb_stream streams[$];
    string errors[$];
    logic [10:0] clip;                 // CLIP after the run, see run()

    function void add_tables(logic [15:0] words[3][256]);
      for (int level = 0; level < 3; level++) begin
        for (int entry = 0; entry < 256; entry++) tables.push_back(words[level][entry]);
      end
    endfunction

    function logic [15:0] table_word(int set, int level, int entry);
      return tables[768 * set + 256 * level + entry];
    endfunction

    function void error(string text);
      if (errors.size() < 8) errors.push_back(text);
    endfunction

    // Expected east-port samples 0..outputs-1, and CLIP once the run has ended
    // with the last of them. Every delivered sample counts at ingress. The node
    // bits count words written up to the level-3 read of the last output,
    // forwarded words included.
    function void run(int outputs, ref logic [31:0] result[$]);
      int cycles = outputs + OUTPUT_OFFSET + 2 * ROUND_CYCLES;
      int rounds = cycles / ROUND_CYCLES + 1;
      int depth2 = 2 * rounds + 2;
      int depth3 = 4 * rounds + 4;
      logic [31:0] leaf[];
      int owner[];
      logic [31:0] input2[];
      logic [31:0] input3[];
      int state_i[3][8][STATE_LEN];
      int state_q[3][8][STATE_LEN];
      int first_child[3];
      bit first_forward[3];
      logic [31:0] first_sample[3];
      longint first_even_i[3], first_even_q[3], first_odd_i[3], first_odd_q[3];
      int set = 0;

      result.delete();
      for (int n = 0; n < outputs; n++) result.push_back('0);
      clip = '0;
      leaf = new[8 * rounds];
      owner = new[8 * rounds];
      input2 = new[4 * depth2];
      input3 = new[2 * depth3];
      foreach (leaf[k]) begin
        leaf[k] = '0;
        owner[k] = -1;
      end
      foreach (input2[k]) input2[k] = '0;
      foreach (input3[k]) input3[k] = '0;
      for (int level = 0; level < 3; level++) begin
        for (int child = 0; child < 8; child++) begin
          for (int i = 0; i < STATE_LEN; i++) begin
            state_i[level][child][i] = 0;
            state_q[level][child][i] = 0;
          end
        end
      end

      // LEAF STREAMS
      foreach (streams[number]) begin
        sfb_stream stream = streams[number];
        foreach (stream.data[k]) begin
          if (stream.slot < 8 && full_scale(pack16(ingress(upper16(stream.data[k]), stream.gain),
                                                   ingress(lower16(stream.data[k]), stream.gain)))) begin
            clip[stream.slot] = 1'b1;
          end
        end
        if (stream.data.size() == 0) continue;
        if (stream.start_round < 0) begin
          error($sformatf("slot %0d has samples but no start round", stream.slot));
          continue;
        end
        for (int read = 0; read < stream.rounds(); read++) begin
          int round_index = stream.read_round(read);
          if (round_index >= rounds) break;
          for (int position = 0; position < stream.width; position++) begin
            int unit = stream.base + bitrev(position, log2_width(stream.width));
            logic [31:0] raw = stream.data[read * stream.width + position];
            int index = unit * rounds + round_index;
            if (owner[index] >= 0) begin
              error($sformatf("unit %0d is fed by two slots in round %0d", unit, round_index));
            end
            owner[index] = stream.slot;
            leaf[index] = pack16(ingress(upper16(raw), stream.gain),
                                 ingress(lower16(raw), stream.gain));
          end
        end
      end

      // TREE
      for (int t = 0; t < cycles; t++) begin
        int r = t / ROUND_CYCLES;
        int p8 = t % ROUND_CYCLES;
        while (set + 1 < tables.size() / 768 && swap_t[set] <= t) set++;
        for (int level = 0; level < 3; level++) begin
          logic [15:0] word = table_word(set, level, t % frame_len);
          bit valid = word[15];
          bit forward = word[14];
          int child = word[13:11];
          int lag = word[10:5];
          int base;
          logic [31:0] sample = '0;
          int sample_i, sample_q;
          longint even_i = 0, even_q = 0, odd_i, odd_q;

          if (level == 0) base = r;
          else if (level == 1) base = 2 * (r - LEVEL_OFFSET) + p8 / 4;
          else base = 4 * (r - 2 * LEVEL_OFFSET) + p8 / 2;
          if (child >= (8 >> level)) begin
            error($sformatf("level %0d names child %0d at t = %0d", level + 1, child, t));
            child = 0;
          end

          if (level == 0) begin
            if (valid) sample = leaf[child * rounds + r];
            else if (leaf[child * rounds + r] != '0) begin
              error($sformatf("unit %0d has a sample in round %0d but no read", child, r));
            end
          end else if (valid && base - lag >= 0) begin
            if (level == 1) sample = input2[child * depth2 + base - lag];
            else sample = input3[child * depth3 + base - lag];
          end

          // State shift and half-band sums
          sample_i = upper16(sample);
          sample_q = lower16(sample);
          for (int i = STATE_LEN - 1; i > 0; i--) begin
            state_i[level][child][i] = state_i[level][child][i - 1];
            state_q[level][child][i] = state_q[level][child][i - 1];
          end
          state_i[level][child][0] = sample_i;
          state_q[level][child][0] = sample_q;
          for (int i = 0; i <= HB_K; i++) begin
            longint coef = longint'(hb_coef(i));
            even_i += coef * longint'(state_i[level][child][i] + state_i[level][child][STATE_LEN - 1 - i]);
            even_q += coef * longint'(state_q[level][child][i] + state_q[level][child][STATE_LEN - 1 - i]);
          end
          odd_i = longint'(state_i[level][child][HB_K]) <<< COEF_FRAC;
          odd_q = longint'(state_q[level][child][HB_K]) <<< COEF_FRAC;

          if (p8 % 2 == 0) begin
            first_child[level] = child;
            first_forward[level] = forward;
            first_sample[level] = sample;
            first_even_i[level] = even_i;
            first_even_q[level] = even_q;
            first_odd_i[level] = odd_i;
            first_odd_q[level] = odd_q;
          end else begin
            int node = child / 2;
            bit upper_first = first_child[level] % 2 == 1;
            logic [31:0] lower_sample = upper_first ? sample : first_sample[level];
            logic [31:0] upper_sample = upper_first ? first_sample[level] : sample;
            longint lower_even_i = upper_first ? even_i : first_even_i[level];
            longint lower_even_q = upper_first ? even_q : first_even_q[level];
            longint lower_odd_i = upper_first ? odd_i : first_odd_i[level];
            longint lower_odd_q = upper_first ? odd_q : first_odd_q[level];
            longint upper_even_i = upper_first ? first_even_i[level] : even_i;
            longint upper_even_q = upper_first ? first_even_q[level] : even_q;
            longint upper_odd_i = upper_first ? first_odd_i[level] : odd_i;
            longint upper_odd_q = upper_first ? first_odd_q[level] : odd_q;

            if (first_child[level] / 2 != node || first_child[level] == child) begin
              error($sformatf("level %0d pairs children %0d and %0d at t = %0d",
                              level + 1, first_child[level], child, t));
            end
            if (first_forward[level] != forward) begin
              error($sformatf("level %0d pair at t = %0d mixes modes", level + 1, t));
            end
            for (int phase = 0; phase < 2; phase++) begin
              int index = 2 * base + phase;
              logic [31:0] value;
              if (index < 0) continue;
              if (forward) value = phase == 0 ? lower_sample : upper_sample;
              else if (phase == 0) value = combine(lower_even_i, lower_even_q, upper_even_i, upper_even_q, index);
              else value = combine(lower_odd_i, lower_odd_q, upper_odd_i, upper_odd_q, index);
              if (t < outputs + OUTPUT_OFFSET && full_scale(value)) clip[8 + level] = 1'b1;
              if (level == 0) input2[node * depth2 + index] = value;
              else if (level == 1) input3[node * depth3 + index] = value;
              else if (index < outputs) result[index] = value;
            end
          end
        end
      end
    endfunction

    // Upper child times j^m, lower child times (-j)^m, rounded half up and saturated
    function logic [31:0] combine(longint lower_i, longint lower_q, longint upper_i, longint upper_q,
                                  int index);
      longint sum_i, sum_q;
      case (index % 4)
        0: begin
          sum_i = upper_i + lower_i;
          sum_q = upper_q + lower_q;
        end
        1: begin
          sum_i = -upper_q + lower_q;
          sum_q = upper_i - lower_i;
        end
        2: begin
          sum_i = -upper_i - lower_i;
          sum_q = -upper_q - lower_q;
        end
        default: begin
          sum_i = upper_q - lower_q;
          sum_q = -upper_i + lower_i;
        end
      endcase
      return pack16(sat16((sum_i + (longint'(1) <<< (COEF_FRAC - 1))) >>> COEF_FRAC),
                    sat16((sum_q + (longint'(1) <<< (COEF_FRAC - 1))) >>> COEF_FRAC));
    endfunction
  endclass

endpackage
