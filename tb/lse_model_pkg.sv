package lse_model_pkg;

  typedef bit [7:0] octet_t;

  typedef enum int {
    OUTCOME_FORWARDED   = 0,
    OUTCOME_MISS        = 1,
    OUTCOME_TTL_EXPIRED = 2,
    OUTCOME_LABEL_RANGE = 3,
    OUTCOME_NON_MPLS    = 4,
    OUTCOME_NOT_IPV4    = 5,
    OUTCOME_SHORT       = 6,
    OUTCOME_STACK_ERROR = 7
  } outcome_t;

  // incoming-label operations
  localparam bit [1:0] OP_SWAP = 2'd0;
  localparam bit [1:0] OP_PUSH = 2'd1;
  localparam bit [1:0] OP_POP  = 2'd2;
  localparam bit [1:0] OP_PHP  = 2'd3;

  // register map
  localparam bit [15:0] REG_ID            = 16'h0000;
  localparam bit [15:0] REG_CONTROL       = 16'h0004;
  localparam bit [15:0] REG_STATUS        = 16'h0008;
  localparam bit [15:0] REG_BIST_CTRL     = 16'h000C;
  localparam bit [15:0] REG_BIST_RESULT   = 16'h0010;
  localparam bit [15:0] REG_TABLE_CMD     = 16'h0020;
  localparam bit [15:0] REG_TABLE_DATA_LO = 16'h0024;
  localparam bit [15:0] REG_TABLE_DATA_HI = 16'h0028;
  localparam bit [15:0] REG_COUNTERS      = 16'h0040;

  localparam bit [31:0] ID_VALUE = 32'h4C53_4501;

  // counters, in register order from REG_COUNTERS
  localparam int COUNT_FRAMES_IN   = 0;
  localparam int COUNT_FRAMES_OUT  = 1;
  localparam int COUNT_OUTCOME     = 2;
  localparam int COUNT_ABORTED     = 10;
  localparam int COUNT_LOOKUPS     = 11;
  localparam int COUNTERS          = 12;

  function automatic string counter_name(int index);
    case (index)
      0:       return "FRAMES_IN";
      1:       return "FRAMES_OUT";
      2:       return "FORWARDED";
      3:       return "MISS";
      4:       return "TTL_EXPIRED";
      5:       return "LABEL_RANGE";
      6:       return "NON_MPLS";
      7:       return "NOT_IPV4";
      8:       return "SHORT";
      9:       return "STACK_ERROR";
      10:      return "ABORTED";
      default: return "LOOKUPS";
    endcase
  endfunction

  function automatic bit [15:0] ones_complement_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // incremental checksum update, HC' = ~(~HC + ~m + m')
  function automatic bit [15:0] checksum_update(bit [15:0] checksum, bit [15:0] old_word, bit [15:0] new_word);
    return ~ones_complement_add(ones_complement_add(~checksum, ~old_word), new_word);
  endfunction

  class lse_result;
    outcome_t outcome;
    bit       leaves;
    bit [3:0] port;
    bit [2:0] traffic_class;
    int       lookups;
    bit       unloaded_read;
    bit       unspecified;
    octet_t   data[$];
  endclass

  class lse_model;
    bit [63:0]   ilm_table [4096];
    bit          ilm_loaded [4096];
    bit [63:0]   tunnel_table [1024];
    bit          tunnel_loaded [1024];
    bit          fwd_en;
    bit          ttl_pipe;
    bit [3:0]    exc_port;
    bit [2:0]    exc_tc;
    bit          stack_exc;
    int unsigned count [COUNTERS];

    function new();
      foreach (ilm_loaded[i]) ilm_loaded[i] = 1'b0;
      foreach (tunnel_loaded[i]) tunnel_loaded[i] = 1'b0;
      foreach (ilm_table[i]) ilm_table[i] = '0;
      foreach (tunnel_table[i]) tunnel_table[i] = '0;
      core_reset();
    endfunction

    // rst_n clears configuration and counters, never the tables
    function void core_reset();
      fwd_en = 1'b0;
      ttl_pipe = 1'b0;
      exc_port = 4'd0;
      exc_tc = 3'd0;
      stack_exc = 1'b0;
      foreach (count[i]) count[i] = 0;
    endfunction

    function void write_ilm(int index, bit [63:0] value);
      ilm_table[index] = value;
      ilm_loaded[index] = 1'b1;
    endfunction

    function void write_tunnel(int index, bit [63:0] value);
      tunnel_table[index] = value;
      tunnel_loaded[index] = 1'b1;
    endfunction

    function void forget_tables();
      foreach (ilm_loaded[i]) ilm_loaded[i] = 1'b0;
      foreach (tunnel_loaded[i]) tunnel_loaded[i] = 1'b0;
    endfunction

    function bit [31:0] control_word();
      return {21'd0, exc_tc, exc_port, 1'b0, stack_exc, ttl_pipe, fwd_en};
    endfunction

    function void set_control(bit [31:0] value);
      fwd_en = value[0];
      ttl_pipe = value[1];
      stack_exc = value[2];
      exc_port = value[7:4];
      exc_tc = value[10:8];
    endfunction

    function lse_result process(octet_t frame[$]);
      return process_with(frame, ttl_pipe, exc_port, exc_tc, stack_exc);
    endfunction

    function lse_result process_with(octet_t frame[$], bit pipe, bit [3:0] exception_port, bit [2:0] exception_class,
                                     bit stack_exception);
      lse_result result = new();
      int        length = frame.size();
      int        header = 14;
      int        k = 1;
      int        payload;
      bit [15:0] ethertype;
      bit [31:0] entry;
      bit [31:0] swapped;
      bit [31:0] pushed;
      bit [63:0] ilm;
      bit [63:0] tunnel;
      bit [7:0]  working_ttl;
      bit [7:0]  new_ttl;
      bit [15:0] checksum;

      result.lookups = 0;
      result.unloaded_read = 1'b0;
      result.unspecified = 1'b0;

      // classification
      if (length < 14) return drop(result, OUTCOME_SHORT);
      ethertype = {frame[12], frame[13]};
      if (ethertype == 16'h8100) begin
        header = 18;
        if (length < 18) return drop(result, OUTCOME_SHORT);
        ethertype = {frame[16], frame[17]};
      end
      if (ethertype != 16'h8847) return exception(result, frame, OUTCOME_NON_MPLS, exception_port, exception_class);

      // lookup chain
      forever begin
        if (length < header + 4 * k) return drop(result, OUTCOME_SHORT);
        entry = stack_entry(frame, header, k);
        if (k == 1 || pipe) working_ttl = entry[7:0];
        if (entry[31:12] >= 4096) return exception(result, frame, OUTCOME_LABEL_RANGE, exception_port, exception_class);
        if (working_ttl <= 1) return exception(result, frame, OUTCOME_TTL_EXPIRED, exception_port, exception_class);

        if (!ilm_loaded[entry[23:12]]) result.unloaded_read = 1'b1;
        ilm = ilm_table[entry[23:12]];
        result.lookups++;
        if (!ilm[63]) return exception(result, frame, OUTCOME_MISS, exception_port, exception_class);

        new_ttl = working_ttl - 8'd1;
        swapped = {ilm[19:0], entry[11:9], entry[8], new_ttl};
        case (ilm[62:61])
          OP_POP: begin
            if (entry[8] || k == 4) begin
              if (stack_exception) return exception(result, frame, OUTCOME_STACK_ERROR, exception_port, exception_class);
              return drop(result, OUTCOME_STACK_ERROR);
            end
            k++;
          end

          OP_SWAP: begin
            copy_bytes(result.data, frame, 0, header);
            put_word(result.data, swapped);
            copy_bytes(result.data, frame, header + 4 * k, length);
            return forward(result, ilm[60:57], entry[11:9]);
          end

          OP_PUSH: begin
            if (!tunnel_loaded[ilm[41:32]]) result.unloaded_read = 1'b1;
            tunnel = tunnel_table[ilm[41:32]];
            if (!tunnel[63]) return exception(result, frame, OUTCOME_MISS, exception_port, exception_class);
            pushed = {tunnel[19:0], tunnel[42:40], 1'b0, pipe ? tunnel[39:32] : new_ttl};
            copy_bytes(result.data, frame, 0, header);
            put_word(result.data, pushed);
            put_word(result.data, swapped);
            copy_bytes(result.data, frame, header + 4 * k, length);
            return forward(result, tunnel[51:48], tunnel[42:40]);
          end

          default: begin
            payload = header + 4 * k;
            if (!entry[8]) begin
              // the exposed entry must be whole for its TTL to be rewritten
              if (length < payload + 4) result.unspecified = 1'b1;
              copy_bytes(result.data, frame, 0, header);
              copy_bytes(result.data, frame, payload, length);
              if (!pipe && result.data.size() > header + 3) result.data[header + 3] = new_ttl;
            end else begin
              if (length < payload + 12) return drop(result, OUTCOME_SHORT);
              if (frame[payload][7:4] != 4'd4) return exception(result, frame, OUTCOME_NOT_IPV4, exception_port, exception_class);
              copy_bytes(result.data, frame, 0, header);
              copy_bytes(result.data, frame, payload, length);
              result.data[header - 2] = 8'h08;
              result.data[header - 1] = 8'h00;
              if (!pipe) begin
                checksum = checksum_update({frame[payload + 10], frame[payload + 11]},
                                           {frame[payload + 8], frame[payload + 9]},
                                           {new_ttl, frame[payload + 9]});
                result.data[header + 8] = new_ttl;
                result.data[header + 10] = checksum[15:8];
                result.data[header + 11] = checksum[7:0];
              end
            end
            return forward(result, ilm[60:57], entry[11:9]);
          end
        endcase
      end
    endfunction

    // counters move when a first beat is accepted, in the outcome's counter and LOOKUPS
    function void account(lse_result result);
      count[COUNT_FRAMES_IN]++;
      count[COUNT_OUTCOME + int'(result.outcome)]++;
      count[COUNT_LOOKUPS] += result.lookups;
    endfunction

    static function bit [31:0] stack_entry(octet_t frame[$], int header, int k);
      int at = header + 4 * (k - 1);
      return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3]};
    endfunction

    static function void copy_bytes(ref octet_t to[$], input octet_t from[$], int first, int last);
      for (int i = first; i < last; i++) to.push_back(from[i]);
    endfunction

    static function void put_word(ref octet_t to[$], input bit [31:0] word);
      for (int i = 3; i >= 0; i--) to.push_back(word[8 * i +: 8]);
    endfunction

    static function lse_result drop(lse_result result, outcome_t outcome);
      result.outcome = outcome;
      result.leaves = 1'b0;
      result.data.delete();
      return result;
    endfunction

    static function lse_result exception(lse_result result, octet_t frame[$], outcome_t outcome, bit [3:0] port,
                                         bit [2:0] traffic_class);
      result.outcome = outcome;
      result.leaves = 1'b1;
      result.port = port;
      result.traffic_class = traffic_class;
      result.data = frame;
      return result;
    endfunction

    static function lse_result forward(lse_result result, bit [3:0] port, bit [2:0] traffic_class);
      result.outcome = OUTCOME_FORWARDED;
      result.leaves = 1'b1;
      result.port = port;
      result.traffic_class = traffic_class;
      return result;
    endfunction
  endclass

endpackage
