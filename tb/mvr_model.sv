// Reference model of the refiner, one frame at a time
package mvr_model;

  // register set in use for a frame
  typedef struct packed {
    bit [7:0] width;
    bit [7:0] height;
    bit [7:0] pen_zero;
    bit [7:0] pen_spatial;
    bit [7:0] pen_temporal;
    bit [7:0] pen_update;
    bit [7:0] occ_penalty;
    bit [7:0] occ_threshold;
    bit [12:0] unreliable;
    bit [15:0] seed;
  } set_t;

  // register reset values
  localparam bit [31:0] SIZE_RESET = 32'h0000_87F0;
  localparam bit [31:0] PENALTY_RESET = 32'h2010_0800;
  localparam bit [31:0] OCCLUSION_RESET = 32'h0000_1020;
  localparam bit [31:0] UNRELIABLE_RESET = 32'h0000_1000;
  localparam bit [31:0] SEED_RESET = 32'h0000_ACE1;

  localparam int VX_LIMIT = 196;
  localparam int VY_LIMIT = 104;
  localparam int COST_MAX = 8191;
  localparam bit [15:0] LFSR_TAPS = 16'hB400;

  // candidate types
  localparam int TYPE_ZERO = 0;
  localparam int TYPE_SPATIAL = 1;
  localparam int TYPE_TEMPORAL = 2;
  localparam int TYPE_UPDATE = 3;

  // candidate bases
  localparam int BASE_ZERO = 0;
  localparam int BASE_A = 1;
  localparam int BASE_AL = 2;
  localparam int BASE_AR = 3;
  localparam int BASE_T00 = 4;
  localparam int BASE_TM10 = 5;
  localparam int BASE_T10 = 6;
  localparam int BASE_T01 = 7;
  localparam int BASE_TM11 = 8;
  localparam int BASE_T11 = 9;
  localparam int BASE_L = 10;

  function automatic set_t make_set(bit [31:0] size, bit [31:0] penalty, bit [31:0] occlusion,
                                    bit [31:0] unreliable, bit [31:0] seed);
    set_t set;
    set.width = size[7:0];
    set.height = size[15:8];
    set.pen_zero = penalty[7:0];
    set.pen_spatial = penalty[15:8];
    set.pen_temporal = penalty[23:16];
    set.pen_update = penalty[31:24];
    set.occ_penalty = occlusion[7:0];
    set.occ_threshold = occlusion[15:8];
    set.unreliable = unreliable[12:0];
    set.seed = seed[15:0];
    return set;
  endfunction

  function automatic set_t reset_set();
    return make_set(SIZE_RESET, PENALTY_RESET, OCCLUSION_RESET, UNRELIABLE_RESET, SEED_RESET);
  endfunction

  function automatic int word_vx(bit [31:0] word);
    return int'($signed(word[8:0]));
  endfunction

  function automatic int word_vy(bit [31:0] word);
    return int'($signed(word[16:9]));
  endfunction

  function automatic int word_class(bit [31:0] word);
    return int'(word[18:17]);
  endfunction

  function automatic int word_cost(bit [31:0] word);
    return int'(word[31:19]);
  endfunction

  function automatic bit [31:0] make_word(int vx, int vy, int cls, int cost);
    bit [8:0] x9;
    bit [7:0] y8;
    bit [1:0] c2;
    bit [12:0] k13;
    x9 = vx[8:0];
    y8 = vy[7:0];
    c2 = cls[1:0];
    k13 = cost[12:0];
    return {k13, c2, y8, x9};
  endfunction

  function automatic int clamp(int value, int limit);
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int clip8(int value);
    if (value < 0)
      return 0;
    if (value > 255)
      return 255;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // one LFSR draw: the update index, then the step
  function automatic int lfsr_draw(ref bit [15:0] state);
    int index;
    index = int'(state[3:0]);
    state = (state >> 1) ^ (state[0] ? LFSR_TAPS : 16'h0000);
    return index;
  endfunction

  function automatic int update_dx(int index);
    case (index)
      0: return 1;
      1: return -1;
      4: return 2;
      5: return -2;
      8: return 1;
      9: return -1;
      10: return 1;
      11: return -1;
      12: return 4;
      13: return -4;
      default: return 0;
    endcase
  endfunction

  function automatic int update_dy(int index);
    case (index)
      2: return 1;
      3: return -1;
      6: return 2;
      7: return -2;
      8: return 1;
      9: return -1;
      10: return -1;
      11: return 1;
      14: return 4;
      15: return -4;
      default: return 0;
    endcase
  endfunction

  // candidate table: base, update drawn, type
  function automatic int candidate_count(int lanes);
    return (lanes == 8) ? 12 : 24;
  endfunction

  function automatic int candidate_base(int lanes, int index);
    if (lanes == 8) begin
      case (index)
        0: return BASE_ZERO;
        1: return BASE_A;
        2: return BASE_AR;
        3: return BASE_T00;
        4: return BASE_T01;
        5: return BASE_A;
        6: return BASE_T00;
        7: return BASE_T01;
        default: return BASE_L;
      endcase
    end
    case (index)
      0: return BASE_ZERO;
      1: return BASE_A;
      2: return BASE_AL;
      3: return BASE_AR;
      4: return BASE_T00;
      5: return BASE_TM10;
      6: return BASE_T10;
      7: return BASE_T01;
      8: return BASE_TM11;
      9: return BASE_T11;
      10: return BASE_A;
      11: return BASE_A;
      12: return BASE_AL;
      13: return BASE_AR;
      14: return BASE_T00;
      15: return BASE_T00;
      16: return BASE_T01;
      17: return BASE_T11;
      18: return BASE_TM11;
      19: return BASE_AR;
      default: return BASE_L;
    endcase
  endfunction

  function automatic bit candidate_update(int lanes, int index);
    if (lanes == 8)
      return (index >= 5 && index <= 7) || index >= 9;
    return (index >= 10 && index <= 19) || index >= 21;
  endfunction

  function automatic int candidate_type(int lanes, int index);
    int base;
    base = candidate_base(lanes, index);
    if (candidate_update(lanes, index))
      return TYPE_UPDATE;
    if (base == BASE_ZERO)
      return TYPE_ZERO;
    if (base >= BASE_T00 && base <= BASE_T11)
      return TYPE_TEMPORAL;
    return TYPE_SPATIAL;
  endfunction

  // refinement offsets
  function automatic int position_count(int lanes);
    return (lanes == 8) ? 8 : 16;
  endfunction

  function automatic int position_ox(int lanes, int p);
    return (lanes == 8) ? p / 2 - 1 : p / 4 - 1;
  endfunction

  function automatic int position_oy(int lanes, int p);
    return (lanes == 8) ? p % 2 : p % 4 - 1;
  endfunction

  function automatic int bicubic_tap(int f, int k);
    case (f * 4 + k)
      1: return 64;
      4: return -4;
      5: return 54;
      6: return 16;
      7: return -2;
      8: return -4;
      9: return 36;
      10: return 36;
      11: return -4;
      12: return -2;
      13: return 16;
      14: return 54;
      15: return -4;
      default: return 0;
    endcase
  endfunction

  // One frame: the counted beats of the three input streams, the set in use
  // and the words it must produce.
  class frame;
    int lanes;
    set_t set;
    bit [63:0] prev[];
    bit [63:0] next[];
    bit [31:0] field[];
    bit [31:0] words[];
    int errors;

    // window of the block being scored: reference 0 is prev, 1 is next
    bit [7:0] window[2][64][120];

    function new(int lanes = 16);
      this.lanes = lanes;
      errors = 0;
    endfunction

    function int strips();
      return int'(set.width) + 14;
    endfunction

    function int luma_beats();
      return int'(set.height) * strips() * 64;
    endfunction

    function int field_words();
      return int'(set.height) * int'(set.width);
    endfunction

    function void allocate();
      prev = new[luma_beats()];
      next = new[luma_beats()];
      field = new[field_words()];
      words = new[field_words()];
    endfunction

    function void load_window(int x, int y);
      int beat;
      for (int c = 0; c < 120; c++)
        for (int r = 0; r < 64; r++) begin
          beat = ((y * strips()) + x + c / 8) * 64 + r;
          window[0][r][c] = prev[beat][8 * (c % 8) +: 8];
          window[1][r][c] = next[beat][8 * (c % 8) +: 8];
        end
    endfunction

    function int pixel(int reference, int c, int r);
      if (c < 0 || c > 119 || r < 0 || r > 63) begin
        if (errors == 0)
          $display("mvr_model: window tap (%0d, %0d) outside the window", c, r);
        errors++;
        return 0;
      end
      return int'(window[reference][r][c]);
    endfunction

    function void bilinear_block(int reference, int dx, int dy, ref int sample[64]);
      int ix;
      int iy;
      int fx;
      int fy;
      int sx;
      int sy;
      ix = dx >>> 2;
      iy = dy >>> 2;
      fx = dx & 3;
      fy = dy & 3;
      for (int j = 0; j < 8; j++)
        for (int i = 0; i < 8; i++) begin
          sx = 56 + ix + i;
          sy = 28 + iy + j;
          sample[j * 8 + i] = ((4 - fx) * (4 - fy) * pixel(reference, sx, sy)
                               + fx * (4 - fy) * pixel(reference, sx + 1, sy)
                               + (4 - fx) * fy * pixel(reference, sx, sy + 1)
                               + fx * fy * pixel(reference, sx + 1, sy + 1) + 8) >> 4;
        end
    endfunction

    function void bicubic_block(int reference, int dx, int dy, ref int sample[64]);
      int ix;
      int iy;
      int fx;
      int fy;
      int sum;
      int filtered[11][8];
      ix = dx >>> 2;
      iy = dy >>> 2;
      fx = dx & 3;
      fy = dy & 3;

      // horizontal pass over the 11 rows that the vertical taps reach
      for (int row = 0; row < 11; row++)
        for (int i = 0; i < 8; i++) begin
          sum = 0;
          for (int k = 0; k < 4; k++)
            sum += bicubic_tap(fx, k) * pixel(reference, 56 + ix + i + k - 1, 28 + iy + row - 1);
          filtered[row][i] = clip8((sum + 32) >>> 6);
        end

      // vertical pass
      for (int j = 0; j < 8; j++)
        for (int i = 0; i < 8; i++) begin
          sum = 0;
          for (int k = 0; k < 4; k++)
            sum += bicubic_tap(fy, k) * filtered[j + k][i];
          sample[j * 8 + i] = clip8((sum + 32) >>> 6);
        end
    endfunction

    function int bilinear_sad(int vx, int vy);
      int sample_prev[64];
      int sample_next[64];
      int sad;
      bilinear_block(0, -vx, -vy, sample_prev);
      bilinear_block(1, vx, vy, sample_next);
      sad = 0;
      for (int n = 0; n < 64; n++)
        sad += abs_int(sample_prev[n] - sample_next[n]);
      return sad;
    endfunction

    function int bicubic_sad(int vx, int vy);
      int sample_prev[64];
      int sample_next[64];
      int sad;
      bicubic_block(0, -vx, -vy, sample_prev);
      bicubic_block(1, vx, vy, sample_next);
      sad = 0;
      for (int n = 0; n < 64; n++)
        sad += abs_int(sample_prev[n] - sample_next[n]);
      return sad;
    endfunction

    // neighbour word, or absent outside the picture
    function bit neighbour(int base, int x, int y, output bit [31:0] word);
      int w;
      int h;
      int nx;
      int ny;
      bit current;
      w = int'(set.width);
      h = int'(set.height);
      word = 32'h0;
      current = 1'b1;
      case (base)
        BASE_A: begin nx = x; ny = y - 1; end
        BASE_AL: begin nx = x - 1; ny = y - 1; end
        BASE_AR: begin nx = x + 1; ny = y - 1; end
        BASE_L: begin nx = x - 1; ny = y; end
        BASE_T00: begin nx = x; ny = y; current = 1'b0; end
        BASE_TM10: begin nx = x - 1; ny = y; current = 1'b0; end
        BASE_T10: begin nx = x + 1; ny = y; current = 1'b0; end
        BASE_T01: begin nx = x; ny = y + 1; current = 1'b0; end
        BASE_TM11: begin nx = x - 1; ny = y + 1; current = 1'b0; end
        BASE_T11: begin nx = x + 1; ny = y + 1; current = 1'b0; end
        default: return 1'b0;
      endcase
      if (nx < 0 || nx >= w || ny < 0 || ny >= h)
        return 1'b0;
      word = current ? words[ny * w + nx] : field[ny * w + nx];
      return 1'b1;
    endfunction

    function int type_penalty(int kind);
      case (kind)
        TYPE_ZERO: return int'(set.pen_zero);
        TYPE_SPATIAL: return int'(set.pen_spatial);
        TYPE_TEMPORAL: return int'(set.pen_temporal);
        default: return int'(set.pen_update);
      endcase
    endfunction

    function bit [31:0] refine_block(int x, int y, ref bit [15:0] lfsr);
      int count;
      int base;
      int update;
      int vx;
      int vy;
      int penalty;
      int score;
      int best_score;
      int best_vx;
      int best_vy;
      int sad;
      int best_sad;
      int out_vx;
      int out_vy;
      int cost;
      int cls;
      int left_vx;
      bit present;
      bit [31:0] word;

      load_window(x, y);

      // candidates and the bilinear winner
      count = candidate_count(lanes);
      best_score = 0;
      best_vx = 0;
      best_vy = 0;
      for (int index = 0; index < count; index++) begin
        base = candidate_base(lanes, index);
        present = neighbour(base, x, y, word);
        vx = present ? word_vx(word) : 0;
        vy = present ? word_vy(word) : 0;
        if (candidate_update(lanes, index)) begin
          update = lfsr_draw(lfsr);
          vx += update_dx(update);
          vy += update_dy(update);
        end
        vx = clamp(vx, VX_LIMIT);
        vy = clamp(vy, VY_LIMIT);
        penalty = type_penalty(candidate_type(lanes, index));
        if (present && word_class(word) != 0)
          penalty += int'(set.occ_penalty);
        score = bilinear_sad(vx, vy) + penalty;
        if (index == 0 || score < best_score) begin
          best_score = score;
          best_vx = vx;
          best_vy = vy;
        end
      end

      // bicubic refinement around the winner
      best_sad = 0;
      out_vx = 0;
      out_vy = 0;
      for (int p = 0; p < position_count(lanes); p++) begin
        vx = best_vx + position_ox(lanes, p);
        vy = best_vy + position_oy(lanes, p);
        sad = bicubic_sad(vx, vy);
        if (p == 0 || sad < best_sad) begin
          best_sad = sad;
          out_vx = vx;
          out_vy = vy;
        end
      end

      // cost and occlusion class
      cost = (best_sad > COST_MAX) ? COST_MAX : best_sad;
      cls = 0;
      if (cost > int'(set.unreliable))
        cls = 3;
      else if (x > 0) begin
        count = y * int'(set.width) + x - 1;
        word = words[count];
        left_vx = word_vx(word);
        if (left_vx - out_vx > int'(set.occ_threshold))
          cls = 1;
        else if (out_vx - left_vx > int'(set.occ_threshold))
          cls = 2;
      end
      return make_word(out_vx, out_vy, cls, cost);
    endfunction

    // Fill words[] for block rows 0 to rows-1 (all rows when rows < 0).
    function void compute(int rows = -1);
      bit [15:0] lfsr;
      bit [31:0] word;
      int last;
      int w;
      lfsr = set.seed;
      w = int'(set.width);
      last = (rows < 0 || rows > int'(set.height)) ? int'(set.height) : rows;
      for (int y = 0; y < last; y++)
        for (int x = 0; x < w; x++) begin
          word = refine_block(x, y, lfsr);
          words[y * w + x] = word;
        end
    endfunction
  endclass

endpackage
