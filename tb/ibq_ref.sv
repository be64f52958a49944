// Reference model of the instruction stream: the slots and freed entries expected from the chunks sent
`timescale 1ns/1ps
package ibq_ref_pkg;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] start_mark;
    logic [31:0] end_mark;
    logic [4:0] first;
    logic [4:0] last;
    logic [7:0] brtag;
    logic brvalid;
  } chunk_t;

  // One expected slot. The error fields describe what the block must report
  // for the step that delivers this slot.
  typedef struct {
    logic [119:0] bytes;
    int len;
    bit brvalid;
    logic [7:0] brtag;
    int start_position;
    bit poison_must;
    bit group_error;
    int head;       // head of the step that forms it
    bit forced;     // the malformed slot of rule 3
  } slot_t;

  // The model steps one slot at a time. Grouping the same slots into steps of
  // up to eight gives the same sequence, because every end mark that a wide
  // step takes also lies in the window of the narrower step that reaches it.
  // Positions are linear: chunk number since reset times 32 plus the byte.
  class ibq_ref;

    int window_bytes;
    chunk_t chunks[$];
    bit [31:0] byte_error[$];
    bit descriptor_error[$];
    slot_t slots[$];
    int head_chunk;
    int head_offset;
    bit head_at_first;
    int freed;
    int error_only_groups;
    int error_only_at[$];
    int previous_end;
    bit group_start;

    function new(int window_bytes);
      this.window_bytes = window_bytes;
      head_chunk = 0;
      head_offset = 0;
      head_at_first = 1;
      freed = 0;
      error_only_groups = 0;
      previous_end = -2;
      group_start = 1;
    endfunction

    function int held();
      return chunks.size() - freed;
    endfunction

    // Store a chunk as the queue holds it. An armed injection flips one bit of
    // the stored word: macros 0..7 hold bytes 4m..4m+3 in 11-bit lanes, macro 8
    // the descriptor.
    function void add_chunk(chunk_t chunk, bit inject, int macro, int bit_index);
      bit [31:0] errors;
      bit descriptor_flip;
      chunk_t stored;
      int lane;
      int lane_bit;
      int byte_index;
      logic [19:0] descriptor;

      stored = chunk;
      errors = '0;
      descriptor_flip = 0;

      if (inject && macro < 8 && bit_index < 44) begin
        lane = bit_index / 11;
        lane_bit = bit_index % 11;
        byte_index = 4 * macro + lane;
        errors[byte_index] = 1;
        if (lane_bit < 8)
          stored.data[8 * byte_index + lane_bit] = ~stored.data[8 * byte_index + lane_bit];
        else if (lane_bit == 8)
          stored.start_mark[byte_index] = ~stored.start_mark[byte_index];
        else if (lane_bit == 9)
          stored.end_mark[byte_index] = ~stored.end_mark[byte_index];
      end

      if (inject && macro == 8 && bit_index < 20) begin
        descriptor = {1'b0, stored.brvalid, stored.brtag, stored.last, stored.first};
        descriptor[bit_index] = ~descriptor[bit_index];
        stored.first = descriptor[4:0];
        stored.last = descriptor[9:5];
        stored.brtag = descriptor[17:10];
        stored.brvalid = descriptor[18];
        descriptor_flip = 1;
      end

      chunks.push_back(stored);
      byte_error.push_back(errors);
      descriptor_error.push_back(descriptor_flip);
      advance();
    endfunction

    function bit held_chunk(int chunk);
      return chunk < chunks.size();
    endfunction

    function bit valid_byte(int position);
      int chunk;
      int offset;
      chunk = position / 32;
      offset = position % 32;
      if (!held_chunk(chunk))
        return 0;
      return offset >= chunks[chunk].first && offset <= chunks[chunk].last;
    endfunction

    function bit end_at(int position);
      return valid_byte(position) && chunks[position / 32].end_mark[position % 32];
    endfunction

    function bit start_at(int position);
      return valid_byte(position) && chunks[position / 32].start_mark[position % 32];
    endfunction

    function bit error_at(int position);
      if (!held_chunk(position / 32))
        return 0;
      return byte_error[position / 32][position % 32];
    endfunction

    function logic [7:0] byte_at(int position);
      if (!held_chunk(position / 32))
        return 8'h00;
      return chunks[position / 32].data[8 * (position % 32) +: 8];
    endfunction

    function bit error_in_range(int low, int high);
      for (int position = low; position <= high; position++)
        if (error_at(position))
          return 1;
      return 0;
    endfunction

    // A descriptor that failed its check in a chunk that holds one of the positions
    function bit descriptor_error_in_range(int low, int high);
      for (int chunk = low / 32; chunk <= high / 32; chunk++)
        if (held_chunk(chunk) && descriptor_error[chunk])
          return 1;
      return 0;
    endfunction

    // Errors that a step from head to next_head passes over, and descriptor
    // errors of the chunks it frees
    function bit passed_error(int head, int next_head);
      for (int position = head; position < next_head; position++)
        if (valid_byte(position) && error_at(position))
          return 1;
      for (int chunk = head / 32; chunk < next_head / 32; chunk++)
        if (held_chunk(chunk) && descriptor_error[chunk])
          return 1;
      return 0;
    endfunction

    // Valid end marks in the window of a step from head, counting held chunks only
    function int window_ends(int head);
      int count;
      int window_end;
      count = 0;
      window_end = head + window_bytes;
      if (window_end > 32 * (head / 32 + 2))
        window_end = 32 * (head / 32 + 2);
      for (int position = head; position < window_end; position++) begin
        if (!held_chunk(position / 32))
          break;
        if (end_at(position))
          count++;
      end
      return count;
    endfunction

    function void next_chunk();
      head_chunk++;
      head_at_first = 1;
      freed++;
    endfunction

    function void advance();
      int head;
      int window_end;
      int end_position;
      int start_position;
      int next_head;
      bit undecided;
      slot_t slot;

      forever begin
        if (!held_chunk(head_chunk))
          return;
        if (head_at_first) begin
          head_offset = int'(chunks[head_chunk].first);
          head_at_first = 0;
        end

        // Rule 1: nothing valid left in the head chunk
        if (chunks[head_chunk].first > chunks[head_chunk].last || head_offset > chunks[head_chunk].last) begin
          // An error-only group, after the slots formed so far
          if (descriptor_error[head_chunk]) begin
            error_only_groups++;
            error_only_at.push_back(slots.size());
          end
          next_chunk();
          previous_end = -2;
          group_start = 1;
          continue;
        end

        // Window: positions from the head, within the head chunk and the next
        head = 32 * head_chunk + head_offset;
        window_end = head + window_bytes;
        if (window_end > 32 * (head_chunk + 2))
          window_end = 32 * (head_chunk + 2);
        end_position = -1;
        undecided = 0;
        for (int position = head; position < window_end; position++) begin
          if (!held_chunk(position / 32)) begin
            undecided = 1;
            break;
          end
          if (end_at(position)) begin
            end_position = position;
            break;
          end
        end

        // Rule 4: wait for the next chunk
        if (end_position < 0 && undecided)
          return;

        slot.bytes = '0;
        slot.brvalid = 0;
        slot.brtag = '0;
        slot.poison_must = 0;
        slot.head = head;
        slot.forced = end_position < 0;

        if (end_position >= 0) begin
          // Rule 2: one instruction up to the next end mark
          start_position = -1;
          for (int position = head; position <= end_position; position++)
            if (start_at(position)) begin
              start_position = position;
              break;
            end
          if (start_position < 0 || end_position - start_position + 1 > 15) begin
            slot.len = 0;
            slot.start_position = start_position < 0 ? head : start_position;
          end else begin
            slot.len = end_position - start_position + 1;
            slot.start_position = start_position;
          end
          for (int k = 0; k < 15; k++)
            slot.bytes[8 * k +: 8] = byte_at(slot.start_position + k);
          if (end_position % 32 == int'(chunks[end_position / 32].last) && chunks[end_position / 32].brvalid) begin
            slot.brvalid = 1;
            slot.brtag = chunks[end_position / 32].brtag;
          end
          // A slot is poisoned by the byte errors of bytes 0..len-1 and by the descriptor of
          // each chunk that holds one of them. A malformed slot has no byte poison of its own,
          // since the group error covers its bytes, and takes the descriptor of its end mark's chunk.
          if (slot.len > 0)
            slot.poison_must = error_in_range(slot.start_position, slot.start_position + slot.len - 1) ||
                               descriptor_error_in_range(slot.start_position, slot.start_position + slot.len - 1);
          else
            slot.poison_must = descriptor_error_in_range(end_position, end_position);
          previous_end = end_position;
          group_start = 0;
          next_head = end_position + 1;
          if (next_head / 32 == end_position / 32 && next_head % 32 <= int'(chunks[end_position / 32].last)) begin
            slot.group_error = passed_error(head, next_head);
            while (head_chunk < next_head / 32)
              next_chunk();
            head_offset = next_head % 32;
            head_at_first = 0;
          end else begin
            slot.group_error = passed_error(head, 32 * (end_position / 32 + 1));
            while (head_chunk <= end_position / 32)
              next_chunk();
          end
        end else begin
          // Rule 3: no end mark in a decided window. The slot comes from the head chunk and, when
          // the window reaches the next chunk, from that chunk too, whose descriptor decides which
          // of its end marks count.
          slot.len = 0;
          slot.start_position = head;
          slot.poison_must = descriptor_error_in_range(head, window_end - 1);
          for (int k = 0; k < 15; k++)
            slot.bytes[8 * k +: 8] = byte_at(head + k);
          slot.group_error = passed_error(head, 32 * (head_chunk + 1));
          next_chunk();
          previous_end = -2;
          group_start = 1;
        end

        slots.push_back(slot);
      end
    endfunction

  endclass

endpackage
