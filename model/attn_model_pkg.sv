// ============================================================================
// attn_model_pkg.sv
// Bit-exact reference model of one attention pass
// ============================================================================

package attn_model_pkg;

  import attn_pkg::*;

  localparam int THRESHOLD_START = -(1 << 22);
  localparam int SCALED_MAX      = (1 << 23) - 1;
  localparam int SCALED_MIN      = -(1 << 23);

  // ==========================================================================
  // Block summary and bounds
  // ==========================================================================

  function automatic logic [3:0] code_of(logic signed [7:0] k);
    logic signed [7:0] shifted;
    shifted = k >>> 4;
    return shifted[3:0];
  endfunction

  function automatic int code_value(logic [3:0] code);
    return code[3] ? int'(code) - 16 : int'(code);
  endfunction

  function automatic int block_count(int length);
    return (length + BLOCK_TOKENS - 1) / BLOCK_TOKENS;
  endfunction

  function automatic void block_summary(ref logic signed [7:0] keys [1024][64],
                                        input int block,
                                        output logic [3:0] cmax [64],
                                        output logic [3:0] cmin [64]);
    /* verilator no_inline_task */
    /* verilator unroll_disable */
    for (int d = 0; d < DIMS; d++) begin
      int high;
      int low;
      high = -8;
      low  = 7;
      /* verilator unroll_disable */
      for (int t = 0; t < BLOCK_TOKENS; t++) begin
        int code;
        code = code_value(code_of(keys[BLOCK_TOKENS * block + t][d]));
        if (code > high) high = code;
        if (code < low) low = code;
      end
      cmax[d] = 4'(high);
      cmin[d] = 4'(low);
    end
  endfunction

  // Summary beats as sent on sum_data, beat 0 to 3
  function automatic logic [127:0] summary_beat(input logic [3:0] cmax [64],
                                                input logic [3:0] cmin [64],
                                                input int beat);
    /* verilator no_inline_task */
    logic [127:0] data;
    /* verilator unroll_disable */
    for (int j = 0; j < 32; j++) begin
      case (beat)
        0:       data[4*j +: 4] = cmax[j];
        1:       data[4*j +: 4] = cmax[32 + j];
        2:       data[4*j +: 4] = cmin[j];
        default: data[4*j +: 4] = cmin[32 + j];
      endcase
    end
    return data;
  endfunction

  function automatic void block_bounds(ref logic signed [7:0] q [64],
                                       input logic [3:0] cmax [64],
                                       input logic [3:0] cmin [64],
                                       output int upper,
                                       output int lower);
    /* verilator no_inline_task */
    upper = 0;
    lower = 0;
    /* verilator unroll_disable */
    for (int d = 0; d < DIMS; d++) begin
      int qd;
      int top;
      int bottom;
      qd     = int'(q[d]);
      top    = 16 * code_value(cmax[d]) + 15;
      bottom = 16 * code_value(cmin[d]);
      if (qd >= 0) begin
        upper += qd * top;
        lower += qd * bottom;
      end else begin
        upper += qd * bottom;
        lower += qd * top;
      end
    end
  endfunction

  // ==========================================================================
  // Threshold rule
  // ==========================================================================

  // One block of the loop, in block order. Returns whether it survives.
  function automatic bit threshold_step(input bit takes_part,
                                        input int upper,
                                        input int lower,
                                        input logic [15:0] margin,
                                        input bit skip_enable,
                                        inout int threshold);
    bit survives;
    int lowered;
    if (!skip_enable) return takes_part;
    survives = takes_part && (upper >= threshold);
    lowered  = lower - int'(margin);
    if (takes_part && lowered > threshold) threshold = lowered;
    return survives;
  endfunction

  // Revision A skips by the threshold alone, so the newest blocks of the
  // query do not change its survivors.
  function automatic void pass_survivors(ref logic signed [7:0] q [64],
                                         ref logic signed [7:0] keys [1024][64],
                                         ref bit valid [128],
                                         input int length,
                                         input int newest,
                                         input int second_newest,
                                         input logic [15:0] margin,
                                         input bit skip_enable,
                                         output int survivors [$]);
    /* verilator no_inline_task */
    int threshold;
    int blocks;
    survivors.delete();
    threshold = THRESHOLD_START;
    blocks    = block_count(length);
    /* verilator unroll_disable */
    for (int b = 0; b < blocks; b++) begin
      logic [3:0] cmax [64];
      logic [3:0] cmin [64];
      int upper;
      int lower;
      block_summary(keys, b, cmax, cmin);
      block_bounds(q, cmax, cmin, upper, lower);
      if (threshold_step(valid[b], upper, lower, margin, skip_enable, threshold)) begin
        survivors.push_back(b);
      end
    end
  endfunction

  // ==========================================================================
  // Softmax arithmetic
  // ==========================================================================

  function automatic int partial_score(ref logic signed [7:0] q [64],
                                       ref logic signed [7:0] keys [1024][64],
                                       input int token,
                                       input int slice);
    /* verilator no_inline_task */
    int sum;
    sum = 0;
    /* verilator unroll_disable */
    for (int j = 0; j < SLICE_DIMS; j++) begin
      sum += int'(q[SLICE_DIMS * slice + j]) * int'(keys[token][SLICE_DIMS * slice + j]);
    end
    return sum;
  endfunction

  function automatic int token_score(ref logic signed [7:0] q [64],
                                     ref logic signed [7:0] keys [1024][64],
                                     input int token);
    /* verilator no_inline_task */
    int sum;
    sum = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < SLICES; i++) begin
      sum += partial_score(q, keys, token, i);
    end
    return sum;
  endfunction

  // Scaled score x in Q.8, saturated to 24 bits
  function automatic int scaled_score(input int score, input logic [15:0] scale);
    /* verilator no_inline_task */
    int     exponent;
    int     shift;
    longint product;
    longint scaled;
    exponent = int'(scale[14:7]);
    if (exponent == 0) return 0;
    if (exponent == 255) exponent = 254;
    product = longint'(score) * (longint'(128) + longint'(scale[6:0]));
    if (scale[15]) product = -product;
    shift   = exponent - 126;
    if (shift >= 0) begin
      if (product == 0) scaled = 0;
      else if (shift > 30) scaled = (product < 0) ? longint'(SCALED_MIN) : longint'(SCALED_MAX);
      else scaled = product <<< shift;
    end else begin
      scaled = product >>> ((-shift > 63) ? 63 : -shift);
    end
    if (scaled > longint'(SCALED_MAX)) scaled = longint'(SCALED_MAX);
    if (scaled < longint'(SCALED_MIN)) scaled = longint'(SCALED_MIN);
    return int'(scaled);
  endfunction

  function automatic int score_ceiling(input int scaled);
    return (scaled + 255) >>> 8;
  endfunction

  // 2^15 * 2^(fraction/256), exact at both ends
  function automatic int exp_fraction(input int fraction);
    return 32768 + ((fraction * (21524 + ((11244 * fraction) >> 8))) >> 8);
  endfunction

  // Weight p for scaled score x against running maximum M
  function automatic int weight_of(input int scaled, input int maximum);
    /* verilator no_inline_task */
    int offset;
    int whole;
    int fraction;
    offset   = scaled - 256 * maximum;
    whole    = offset >>> 8;
    fraction = offset & 255;
    if (-whole >= 16) return 0;
    return exp_fraction(fraction) >> (-whole);
  endfunction

  function automatic logic [26:0] reciprocal(input logic [25:0] sum);
    if (sum == 0) return '0;
    return 27'((64'd1 << 40) / 64'(sum));
  endfunction

  function automatic int leading_one(input longint value);
    int position;
    position = 63;
    while (position > 0 && value[position] == 1'b0) position--;
    return position;
  endfunction

  // Top 12 bits of a nonzero magnitude, from 2,048 to 4,095
  function automatic int mantissa_12(input longint magnitude, input int lead);
    if (lead <= 11) return int'(magnitude << (11 - lead));
    return int'(magnitude >> (lead - 11));
  endfunction

  // BF16 of acc * R / 2^40 through 12-bit mantissas
  function automatic logic [15:0] result_bf16(input longint accumulator, input logic [26:0] recip);
    longint     magnitude;
    int         lead_acc;
    int         lead_recip;
    int         product;
    logic [7:0] exponent;
    logic [6:0] mantissa;
    if (accumulator == 0 || recip == 0) return 16'h0000;
    magnitude  = (accumulator < 0) ? -accumulator : accumulator;
    lead_acc   = leading_one(magnitude);
    lead_recip = leading_one(longint'(recip));
    product    = mantissa_12(magnitude, lead_acc) * mantissa_12(longint'(recip), lead_recip);
    if (product[23]) begin
      exponent = 8'(lead_acc + lead_recip + 88);
      mantissa = product[22:16];
    end else begin
      exponent = 8'(lead_acc + lead_recip + 87);
      mantissa = product[21:15];
    end
    return {accumulator < 0, exponent, mantissa};
  endfunction

  function automatic longint wrap_signed(input longint value, input int width);
    longint mask;
    longint low;
    mask = (longint'(1) << width) - 1;
    low  = value & mask;
    if (low[width - 1]) low = low - (longint'(1) << width);
    return low;
  endfunction

  // ==========================================================================
  // Whole pass
  // ==========================================================================

  function automatic void run_pass(ref logic signed [7:0] q [64],
                                   input logic [15:0] scale,
                                   input int length,
                                   input int newest,
                                   input int second_newest,
                                   ref logic signed [7:0] keys [1024][64],
                                   ref logic signed [7:0] values [1024][64],
                                   ref bit valid [128],
                                   input logic [15:0] margin,
                                   input bit skip_enable,
                                   output logic [255:0] beats [4],
                                   output int token_count);
    /* verilator no_inline_task */
    int         survivors [$];
    int         maximum;
    longint     sum;
    longint     accumulators [64];
    logic [26:0] recip;

    pass_survivors(q, keys, valid, length, newest, second_newest, margin, skip_enable, survivors);
    maximum     = 0;
    sum         = 0;
    token_count = 0;
    /* verilator unroll_disable */
    foreach (accumulators[d]) accumulators[d] = 0;

    /* verilator unroll_disable */
    foreach (survivors[i]) begin
      /* verilator unroll_disable */
      for (int t = 0; t < BLOCK_TOKENS; t++) begin
        int token;
        int scaled;
        int ceiling;
        int rise;
        int shift;
        int weight;
        token = BLOCK_TOKENS * survivors[i] + t;
        if (token >= length) break;

        // Score, scale and running maximum
        scaled  = scaled_score(token_score(q, keys, token), scale);
        ceiling = score_ceiling(scaled);
        rise    = 0;
        if (token_count == 0) begin
          maximum = ceiling;
        end else if (ceiling > maximum) begin
          rise    = ceiling - maximum;
          maximum = ceiling;
        end
        shift  = (rise > 63) ? 63 : rise;
        weight = weight_of(scaled, maximum);

        // Sum and accumulators
        sum = ((sum >> shift) + longint'(weight)) & ((longint'(1) << SUM_WIDTH) - 1);
        /* verilator unroll_disable */
        foreach (accumulators[d]) begin
          accumulators[d] = wrap_signed((accumulators[d] >>> shift) + longint'(weight) * longint'(values[token][d]), ACC_WIDTH);
        end
        token_count++;
      end
    end

    // Normalization
    recip = reciprocal(SUM_WIDTH'(sum));
    /* verilator unroll_disable */
    for (int i = 0; i < SLICES; i++) begin
      /* verilator unroll_disable */
      for (int j = 0; j < SLICE_DIMS; j++) begin
        beats[i][16 * j +: 16] = result_bf16(accumulators[SLICE_DIMS * i + j], recip);
      end
    end
  endfunction

endpackage
