// Chunk builder: cuts instruction streams into 32-byte chunks with consistent marks and descriptors
`timescale 1ns/1ps
package ibq_stream_pkg;

  import ibq_ref_pkg::*;

  class ibq_stream;

    chunk_t chunks[$];
    chunk_t current;
    int fill;
    bit open;

    // Chunks that end at byte 31 carry a random branch tag, and this share of them a
    // predicted-taken branch at that byte
    int full_brvalid_percent;

    // Share of one-byte instructions in random streams
    int one_byte_percent;

    function new();
      fill = 0;
      open = 0;
      current = '0;
      full_brvalid_percent = 0;
      one_byte_percent = 0;
    endfunction

    function logic [31:0] random_mask(int percent);
      logic [31:0] mask;
      for (int j = 0; j < 32; j++)
        mask[j] = $urandom_range(99) < percent;
      return mask;
    endfunction

    // Bytes before first keep random marks, which the block must ignore
    function void open_chunk(int first);
      current.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      current.start_mark = $urandom;
      current.end_mark = $urandom;
      for (int j = first; j < 32; j++) begin
        current.start_mark[j] = 1'b0;
        current.end_mark[j] = 1'b0;
      end
      current.first = 5'(first);
      current.last = 5'd31;
      current.brtag = '0;
      current.brvalid = 1'b0;
      fill = first;
      open = 1;
    endfunction

    function void close_chunk(int last, bit brvalid, logic [7:0] brtag);
      for (int j = last + 1; j < 32; j++) begin
        current.start_mark[j] = 1'($urandom);
        current.end_mark[j] = 1'($urandom);
      end
      current.last = 5'(last);
      current.brvalid = brvalid;
      current.brtag = brtag;
      chunks.push_back(current);
      open = 0;
    endfunction

    // One instruction, continuing into a new full chunk at the seam
    function void instruction(int length);
      if (!open)
        open_chunk(0);
      for (int k = 0; k < length; k++) begin
        if (fill == 32) begin
          close_full();
          open_chunk(0);
        end
        if (k == 0)
          current.start_mark[fill] = 1'b1;
        if (k == length - 1)
          current.end_mark[fill] = 1'b1;
        fill++;
      end
    endfunction

    function void close_full();
      close_chunk(31, 1'($urandom_range(99) < full_brvalid_percent), 8'($urandom));
    endfunction

    // Close a full chunk so that it can be sent
    function void flush();
      if (open && fill == 32)
        close_full();
    endfunction

    // Valid bytes with no mark between two instructions, continuing into a new full chunk at the seam
    function void gap(int length);
      if (!open)
        open_chunk(0);
      for (int k = 0; k < length; k++) begin
        if (fill == 32) begin
          close_full();
          open_chunk(0);
        end
        fill++;
      end
    endfunction

    // Instructions of min_length..max_length bytes over the next `bytes` bytes; the last one is cut
    // to end there
    function void fill_bytes(int bytes, int min_length, int max_length);
      int length;
      while (bytes > 0) begin
        length = $urandom_range(max_length, min_length);
        if (length > bytes)
          length = bytes;
        instruction(length);
        bytes -= length;
      end
    endfunction

    // The chunk ends at a predicted-taken branch after its last instruction
    function void branch(logic [7:0] brtag);
      close_chunk(fill - 1, 1, brtag);
    endfunction

    // Lengths uniform in min_length..max_length up to the end of chunk_count chunks
    function void random_stream(int chunk_count, int min_length, int max_length);
      int remaining;
      int length;
      if (!open)
        open_chunk(0);
      remaining = 32 - fill + 32 * (chunk_count - 1);
      while (remaining > 0) begin
        if (remaining <= max_length)
          length = remaining;
        else begin
          length = $urandom_range(99) < one_byte_percent ? 1 : $urandom_range(max_length, min_length);
          if (remaining - length < min_length)
            length = remaining - min_length;
        end
        instruction(length);
        remaining -= length;
      end
      flush();
    endfunction

    // Lengths taken in turn from a pattern; the last one is cut to end the chunk
    function void pattern_stream(int chunk_count, int lengths[$]);
      int remaining;
      int length;
      int index;
      if (!open)
        open_chunk(0);
      remaining = 32 - fill + 32 * (chunk_count - 1);
      index = 0;
      while (remaining > 0) begin
        length = lengths[index % lengths.size()];
        if (length > remaining)
          length = remaining;
        instruction(length);
        remaining -= length;
        index++;
      end
      flush();
    endfunction

    // A chunk with marks and descriptor as given
    function void raw_chunk(logic [31:0] start_mark, logic [31:0] end_mark, int first, int last, bit brvalid, logic [7:0] brtag);
      chunk_t chunk;
      chunk.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      chunk.start_mark = start_mark;
      chunk.end_mark = end_mark;
      chunk.first = 5'(first);
      chunk.last = 5'(last);
      chunk.brvalid = brvalid;
      chunk.brtag = brtag;
      chunks.push_back(chunk);
    endfunction

  endclass

endpackage
