// Seram-RFMT testbench package

`timescale 1ns/1ps

package rfmt_tb_pkg;

  typedef byte unsigned text_t[$];

  typedef struct packed {
    logic       enable;
    logic       crlf;
    logic [7:0] delim;
  } config_t;

  localparam config_t RESET_CONFIG = '{enable: 1'b1, crlf: 1'b0, delim: 8'h2C};

  // register offsets
  localparam logic [11:0] ADDR_CTRL    = 12'h000;
  localparam logic [11:0] ADDR_DELIM   = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_ERROR   = 12'h00C;
  localparam logic [11:0] ADDR_BATCHES = 12'h010;
  localparam logic [11:0] ADDR_DROPPED = 12'h014;
  localparam logic [11:0] ADDR_ROWS    = 12'h018;
  localparam logic [11:0] ADDR_WORDS   = 12'h01C;
  localparam logic [11:0] ADDR_INFO    = 12'h020;

  // malformed batch causes
  localparam int CAUSE_NONE   = 0;
  localparam int CAUSE_HEADER = 1;
  localparam int CAUSE_SHORT  = 2;
  localparam int CAUSE_LONG   = 3;
  localparam int CAUSE_HEAP   = 4;

  function automatic string config_text(config_t value);
    return $sformatf("ENABLE=%0d CRLF=%0d DELIM=0x%02h", value.enable, value.crlf, value.delim);
  endfunction

  // Characters that can appear in numeric field text
  function automatic bit numeric_char(byte unsigned value);
    case (value)
      "0", "1", "2", "3", "4", "5", "6", "7", "8", "9",
      "-", ".", "e", "+", "i", "n", "f", "a": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Deterministic random source, xorshift32
  class Random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0) state = 32'h1;
      repeat (4) void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int numerator, int denominator);
      return int'(next() % denominator) < numerator;
    endfunction
  endclass

  // One candidate text for an output batch
  class Candidate;
    config_t cfg;
    text_t   bytes;
  endclass

  // Vectors of one case, as written by the reference model
  class CaseData;
    string        name;
    config_t      cfg;
    logic [259:0] beats[$];
    logic [291:0] words[$];
    int           batch_beats[$];
    int           batch_words[$];
    int           first_beat[$];
    int           first_word[$];
    logic [31:0]  counts[5];

    function int batches();
      return batch_beats.size();
    endfunction

    function bit well_formed(int batch);
      return batch_words[batch] != 0;
    endfunction

    function logic [255:0] beat(int batch, int index);
      return beats[first_beat[batch] + index][255:0];
    endfunction

    function int rows(int batch);
      return int'(beat(batch, 0)[6:0]);
    endfunction

    function int columns(int batch);
      return int'(beat(batch, 0)[12:8]);
    endfunction

    // Cause code that the interface rules give for a batch
    function int cause(int batch);
      logic [255:0] header;
      int row_count, column_count, heap_length, null_beats, value_beats, implied;
      header = beat(batch, 0);
      row_count = int'(header[6:0]);
      column_count = int'(header[12:8]);
      heap_length = int'(header[26:16]);
      if (row_count < 1 || row_count > 64 || column_count < 1 || column_count > 24 || heap_length > 1024)
        return CAUSE_HEADER;
      for (int c = 0; c < column_count; c++) begin
        if (header[64 + 8 * c +: 3] > 3'd4)
          return CAUSE_HEADER;
        if (header[64 + 8 * c +: 3] == 3'd1 && header[64 + 8 * c + 4 +: 4] > 4'd9)
          return CAUSE_HEADER;
      end

      null_beats = (column_count + 3) / 4;
      value_beats = (row_count + 7) / 8;
      implied = 1 + null_beats + column_count * value_beats + (heap_length + 31) / 32;
      if (batch_beats[batch] < implied)
        return CAUSE_SHORT;
      if (batch_beats[batch] > implied)
        return CAUSE_LONG;

      for (int c = 0; c < column_count; c++) begin
        if (header[64 + 8 * c +: 3] != 3'd4)
          continue;
        for (int r = 0; r < row_count; r++) begin
          logic [31:0] descriptor;
          if (beat(batch, 1 + c / 4)[64 * (c % 4) + r])
            continue;
          descriptor = beat(batch, 1 + null_beats + c * value_beats + r / 8)[32 * (r % 8) +: 32];
          if (int'(descriptor[15:0]) + int'(descriptor[31:16]) > heap_length)
            return CAUSE_HEAP;
        end
      end
      return CAUSE_NONE;
    endfunction

    // Bytes of a batch exactly as the model wrote them
    function void model_text(int batch, ref text_t text);
      text.delete();
      for (int w = 0; w < batch_words[batch]; w++) begin
        logic [291:0] word;
        word = words[first_word[batch] + w];
        for (int k = 0; k < 32; k++)
          if (word[256 + k])
            text.push_back(word[8 * k +: 8]);
      end
    endfunction

    // Rebuild the text of a batch for another delimiter and terminator.
    // Numeric fields are found by scanning for the model's separator, so a
    // model delimiter that can occur inside numeric text is refused.
    function bit rebuild(int batch, config_t target, ref text_t text, ref int row_end[$]);
      text_t source;
      logic [255:0] header;
      int row_count, column_count, null_beats, value_beats, position;
      model_text(batch, source);
      text.delete();
      row_end.delete();
      if (numeric_char(cfg.delim) || cfg.delim == 8'h0D || cfg.delim == 8'h0A)
        return 1'b0;

      header = beat(batch, 0);
      row_count = int'(header[6:0]);
      column_count = int'(header[12:8]);
      null_beats = (column_count + 3) / 4;
      value_beats = (row_count + 7) / 8;
      position = 0;

      for (int r = 0; r < row_count; r++) begin
        for (int c = 0; c < column_count; c++) begin
          bit last;
          int length;
          logic [31:0] value;
          last = c == column_count - 1;
          value = beat(batch, 1 + null_beats + c * value_beats + r / 8)[32 * (r % 8) +: 32];

          // measure the field
          length = 0;
          if (beat(batch, 1 + c / 4)[64 * (c % 4) + r]) begin
            length = 0;
          end else if (header[64 + 8 * c +: 3] == 3'd4) begin
            length = 2 + int'(value[31:16]);
            for (int n = int'(value[15:0]); n < int'(value[15:0]) + int'(value[31:16]); n++) begin
              logic [255:0] heap_beat;
              heap_beat = beat(batch, 1 + null_beats + column_count * value_beats + n / 32);
              if (heap_beat[8 * (n % 32) +: 8] == 8'h22)
                length++;
            end
          end else begin
            byte unsigned stop;
            stop = last ? (cfg.crlf ? 8'h0D : 8'h0A) : cfg.delim;
            while (position + length < source.size() && source[position + length] != stop) begin
              if (!numeric_char(source[position + length]) || length > 15)
                return 1'b0;
              length++;
            end
          end

          // copy the field
          if (position + length > source.size())
            return 1'b0;
          for (int k = 0; k < length; k++)
            text.push_back(source[position + k]);
          position += length;

          // swap the separator
          if (!last) begin
            if (position >= source.size() || source[position] != cfg.delim)
              return 1'b0;
            position++;
            text.push_back(target.delim);
          end else begin
            if (cfg.crlf) begin
              if (position >= source.size() || source[position] != 8'h0D)
                return 1'b0;
              position++;
            end
            if (position >= source.size() || source[position] != 8'h0A)
              return 1'b0;
            position++;
            if (target.crlf)
              text.push_back(8'h0D);
            text.push_back(8'h0A);
            row_end.push_back(text.size() - 1);
          end
        end
      end
      return position == source.size();
    endfunction
  endclass

  typedef struct {
    realtime from_time;
    realtime by_time;
    config_t cfg;
  } config_event_t;

  // Count of entries at or before a time in a sorted list of times
  function automatic int count_until(ref realtime times[$], input realtime limit);
    int low, high;
    low = 0;
    high = times.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (times[middle] <= limit)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // Counter events between two core resets
  class Epoch;
    realtime start;
    realtime ok_accept[$];
    realtime ok_done[$];
    int      ok_rows[$];
    int      ok_drops_before[$];
    realtime drop_accept[$];
    int      last_cause;
    realtime word_time[$];
    longint  row_sum[$];

    function new(realtime start_time);
      start = start_time;
      last_cause = CAUSE_NONE;
      row_sum.push_back(0);
    endfunction

    function void add_ok(realtime accept_time, int rows);
      ok_accept.push_back(accept_time);
      ok_done.push_back(1.0e18);
      ok_rows.push_back(rows);
      ok_drops_before.push_back(drop_accept.size());
      row_sum.push_back(row_sum[row_sum.size() - 1] + longint'(rows));
    endfunction

    function int upper_batches(realtime limit);
      return count_until(ok_accept, limit);
    endfunction

    function int lower_batches(realtime limit);
      return count_until(ok_done, limit);
    endfunction

    function int upper_dropped(realtime limit);
      return count_until(drop_accept, limit);
    endfunction

    function int lower_dropped(realtime limit);
      int done;
      done = count_until(ok_done, limit);
      return done == 0 ? 0 : ok_drops_before[done - 1];
    endfunction

    function int words_until(realtime limit);
      return count_until(word_time, limit);
    endfunction

    // Whether a counter value was held at some time in a window
    function bit holds(logic [11:0] address, logic [31:0] value, realtime window_start, realtime window_end);
      int low, high;
      case (address)
        ADDR_BATCHES: return value >= lower_batches(window_start) && value <= upper_batches(window_end);
        ADDR_DROPPED: return value >= lower_dropped(window_start) && value <= upper_dropped(window_end);
        ADDR_WORDS:   return value >= words_until(window_start) && value <= words_until(window_end);
        ADDR_ROWS: begin
          low = lower_batches(window_start);
          high = upper_batches(window_end);
          for (int k = low; k <= high; k++)
            if (row_sum[k] == longint'(value))
              return 1'b1;
          return 1'b0;
        end
        default: return 1'b0;
      endcase
    endfunction

    function string totals();
      return $sformatf("BATCHES %0d DROPPED %0d ROWS %0d WORDS %0d CAUSE %0d", ok_accept.size(),
                       drop_accept.size(), row_sum[row_sum.size() - 1], word_time.size(), last_cause);
    endfunction
  endclass

  // A case batch queued for the column stream
  class BatchRef;
    CaseData source;
    int      batch;

    function new(CaseData case_data, int index);
      source = case_data;
      batch = index;
    endfunction
  endclass

  // A well-formed batch whose text is awaited on the CSV stream
  class Expected;
    CaseData source;
    int      batch;
    realtime header_time;
    Epoch    epoch;
    int      ok_index;
    longint  word_cycles[$];
  endclass

  // One AHB-Lite transfer and its response
  class AhbItem;
    logic        select = 1'b1;
    logic [1:0]  trans = 2'd2;
    logic        write = 1'b0;
    logic [2:0]  size = 3'd2;
    logic [11:0] address = '0;
    logic [31:0] wdata = '0;
    int          idle_before = 0;
    int          stall = 0;
    logic [31:0] rdata;
    logic        resp;
    bit          error_first;
    int          waits;
    bit          after_write;
    bit          after_error_write;
    bit          done;
    bit          aborted;
    realtime     address_time;
    realtime     end_time;

    function bit transfer();
      return select && trans[1];
    endfunction
  endclass

  // Transfers issued back to back
  class AhbGroup;
    AhbItem items[$];
    bit     done;
  endclass

endpackage
