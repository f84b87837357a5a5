// LZ4 block decoder and test vector readers shared by the engine and top testbenches.
package lz4_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned byte_queue_t[$];
  typedef logic [63:0]  word_queue_t[$];

  // FIELDS OF A LEVEL BYTE

  function automatic int level_window_bytes(input logic [7:0] level);
    return 1024 * (int'(level[3:2]) + 1);
  endfunction

  function automatic bit level_is_deep(input logic [7:0] level);
    return level[1];
  endfunction

  function automatic string level_name(input logic [7:0] level);
    case (level[1:0])
      2'd0:    return "fast";
      2'd1:    return "normal";
      default: return "deep";
    endcase
  endfunction

  // BYTE STRINGS

  // Index of the first byte in which two strings differ, or -1 when they are equal
  function automatic int first_difference(input byte_queue_t left, input byte_queue_t right);
    int shorter;
    shorter = (left.size() < right.size()) ? left.size() : right.size();
    for (int i = 0; i < shorter; i++) begin
      if (left[i] != right[i]) begin
        return i;
      end
    end
    if (left.size() != right.size()) begin
      return shorter;
    end
    return -1;
  endfunction

  // Bytes of little-endian 64-bit words, the first byte in bits 7:0
  function automatic byte_queue_t words_to_bytes(input word_queue_t words, input int first, input int count);
    byte_queue_t bytes;
    for (int i = 0; i < count; i++) begin
      bytes.push_back(words[first + i / 8][8 * (i % 8) +: 8]);
    end
    return bytes;
  endfunction

  // LZ4 BLOCK DECODER

  // Decodes one LZ4 block into data and returns an empty string, or the first
  // fault found. Besides the format it checks the end-of-block rules (the last
  // five bytes are literals, the last match starts at least 12 bytes before
  // the end) and, when window is not 0, that no offset exceeds the window.
  function automatic string lz4_decode(input byte_queue_t block, input int window, output byte_queue_t data);
    int position;
    int token;
    int literal_count;
    int match_length;
    int offset;
    int extra;
    int last_match_start;
    int last_literal_count;
    data.delete();
    position = 0;
    last_match_start = -1;
    last_literal_count = 0;
    if (block.size() == 0) begin
      return "empty block";
    end
    while (1) begin
      if (position >= block.size()) begin
        return $sformatf("block ends before a token at byte %0d", position);
      end
      token = int'(block[position]);
      position++;

      // literal run
      literal_count = token >> 4;
      if (literal_count == 15) begin
        do begin
          if (position >= block.size()) begin
            return $sformatf("block ends inside a literal length at byte %0d", position);
          end
          extra = int'(block[position]);
          position++;
          literal_count += extra;
        end while (extra == 255);
      end
      if (position + literal_count > block.size()) begin
        return $sformatf("literal run of %0d bytes at byte %0d passes the block end (%0d)",
                         literal_count, position, block.size());
      end
      for (int i = 0; i < literal_count; i++) begin
        data.push_back(block[position + i]);
      end
      position += literal_count;
      last_literal_count = literal_count;

      // the last sequence has no match
      if (position == block.size()) begin
        if ((token & 15) != 0) begin
          return $sformatf("last token 0x%02h has a match length", token);
        end
        break;
      end

      // match
      if (position + 2 > block.size()) begin
        return $sformatf("block ends inside an offset at byte %0d", position);
      end
      offset = int'(block[position]) | (int'(block[position + 1]) << 8);
      position += 2;
      if (offset == 0) begin
        return $sformatf("offset 0 at output byte %0d", data.size());
      end
      if (offset > data.size()) begin
        return $sformatf("offset %0d reaches before the block start at output byte %0d", offset, data.size());
      end
      if ((window != 0) && (offset > window)) begin
        return $sformatf("offset %0d exceeds the window of %0d bytes at output byte %0d", offset, window, data.size());
      end
      match_length = (token & 15) + 4;
      if ((token & 15) == 15) begin
        do begin
          if (position >= block.size()) begin
            return $sformatf("block ends inside a match length at byte %0d", position);
          end
          extra = int'(block[position]);
          position++;
          match_length += extra;
        end while (extra == 255);
      end
      last_match_start = data.size();
      for (int i = 0; i < match_length; i++) begin
        data.push_back(data[data.size() - offset]);
      end
    end

    // end-of-block rules
    if (last_match_start >= 0) begin
      if (last_literal_count < 5) begin
        return $sformatf("only %0d literals after the last match", last_literal_count);
      end
      if (last_match_start > data.size() - 12) begin
        return $sformatf("last match starts at byte %0d of %0d, less than 12 bytes before the end",
                         last_match_start, data.size());
      end
    end
    return "";
  endfunction

  // VECTOR FILES

  // Reads one hex word a line, skipping comment and blank lines
  function automatic string read_hex_file(input string path, output word_queue_t words);
    int    file;
    int    count;
    string line;
    logic [63:0] value;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return {"cannot open ", path};
    end
    while ($fgets(line, file) != 0) begin
      if ((line.len() >= 2) && (line.substr(0, 1) == "//")) begin
        continue;
      end
      count = $sscanf(line, "%h", value);
      if (count == 1) begin
        words.push_back(value);
      end
    end
    $fclose(file);
    return "";
  endfunction

  typedef struct {
    logic [7:0] level;
    int         in_size;      // input bytes
    int         out_size;     // expected compressed bytes
    int         in_words;
    int         in_first;     // its first word in in_words
    int         out_first;    // its first word in out_words
  } block_t;

  // One vector set NAME: NAME_blocks.hex, NAME_in.hex, NAME_out.hex and,
  // when present, NAME_select.hex
  class vector_set;
    string       name;
    block_t      blocks[$];
    word_queue_t in_words;
    word_queue_t out_words;
    word_queue_t select_words;

    // Returns an empty string, or why the set can't be used
    function string load(input string directory, input string set_name);
      string       prefix;
      string       message;
      word_queue_t lines;
      block_t      block;
      int          in_total;
      int          out_total;
      name = set_name;
      blocks.delete();
      prefix = {directory, "/", set_name};
      message = read_hex_file({prefix, "_blocks.hex"}, lines);
      if (message != "") begin
        return message;
      end
      message = read_hex_file({prefix, "_in.hex"}, in_words);
      if (message != "") begin
        return message;
      end
      message = read_hex_file({prefix, "_out.hex"}, out_words);
      if (message != "") begin
        return message;
      end
      if (read_hex_file({prefix, "_select.hex"}, select_words) != "") begin
        select_words.delete();
      end
      if (lines.size() == 0) begin
        return {prefix, "_blocks.hex holds no block"};
      end
      in_total = 0;
      out_total = 0;
      foreach (lines[i]) begin
        block.level = lines[i][7:0];
        block.in_size = int'(lines[i][23:8]);
        block.out_size = int'(lines[i][39:24]);
        block.in_words = int'(lines[i][55:40]);
        block.in_first = in_total;
        block.out_first = out_total;
        if ((block.in_size < 1) || (block.in_size > 4096) || (block.in_words != (block.in_size + 7) / 8)
            || (block.out_size < 1) || (lines[i][63:56] != 0)) begin
          return $sformatf("%s_blocks.hex: line %0d (0x%016h) is not a valid block", prefix, i, lines[i]);
        end
        in_total += block.in_words;
        out_total += (block.out_size + 7) / 8;
        blocks.push_back(block);
      end
      if (in_words.size() != in_total) begin
        return $sformatf("%s_in.hex has %0d words, its blocks need %0d", prefix, in_words.size(), in_total);
      end
      if (out_words.size() != out_total) begin
        return $sformatf("%s_out.hex has %0d words, its blocks need %0d", prefix, out_words.size(), out_total);
      end
      if ((select_words.size() != 0) && (select_words.size() != in_total)) begin
        return $sformatf("%s_select.hex has %0d lines, its blocks need %0d", prefix, select_words.size(), in_total);
      end
      return "";
    endfunction

    function byte_queue_t input_bytes(input int index);
      return words_to_bytes(in_words, blocks[index].in_first, blocks[index].in_size);
    endfunction

    function byte_queue_t expected_bytes(input int index);
      return words_to_bytes(out_words, blocks[index].out_first, blocks[index].out_size);
    endfunction
  endclass

endpackage
