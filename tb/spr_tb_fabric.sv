// ============================================================================
// spr_tb_fabric.sv  memory fabric model for reference fetch
// ============================================================================

`timescale 1ns/1ps

module spr_tb_fabric (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ref_req_valid,
  output logic         ref_req_ready,
  input  logic [47:0]  ref_req_data,
  output logic         ref_rsp_valid,
  input  logic         ref_rsp_ready,
  output logic [127:0] ref_rsp_data,

  input  logic [31:0]  seed,
  input  int           latency_min,
  input  int           latency_max,
  input  int           request_ready_pct,
  input  int           return_gap_pct,
  input  logic         hold_returns,
  input  int           picture_width,
  input  int           picture_height,
  input  logic [31:0]  content,

  output int           outstanding_beats,
  output int           request_count,
  output int           beat_count,
  output int           errors
);

  // --------------------------------------------------------------------------
  // Reference content
  // --------------------------------------------------------------------------

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] h;
    h = value ^ (value << 13);
    h = h ^ (h >> 17);
    return h ^ (h << 5);
  endfunction

  function automatic logic [31:0] triangle(input logic [31:0] t, input int bits);
    logic [31:0] phase;
    phase = t & ((32'd2 << bits) - 1);
    return phase < (32'd1 << bits) ? phase : (32'd2 << bits) - 1 - phase;
  endfunction

  // Reference sample of the test data, padded by clamping to the picture
  function automatic logic [7:0] reference_sample(input int ref_idx, input int x, input int y);
    logic [31:0] px;
    logic [31:0] py;
    logic [31:0] key;
    logic [31:0] sum;
    px  = x < 0 ? 0 : (x >= picture_width ? picture_width - 1 : x);
    py  = y < 0 ? 0 : (y >= picture_height ? picture_height - 1 : y);
    key = mix(content + 97 * ref_idx);
    sum = 8;
    sum += triangle(5 * px + 3 * py + (key & 255), 7);
    sum += triangle(2 * px - 7 * py + ((key >> 8) & 255), 6);
    sum += triangle(9 * px + 11 * py + ((key >> 16) & 255), 5);
    sum += (mix(mix(px + (py << 13) + key)) >> 20) & 7;
    return sum[7:0];
  endfunction

  function automatic logic [127:0] block_beat(input int bx, input int by, input int ref_idx, input int beat);
    logic [127:0] word;
    for (int half = 0; half < 2; half++) begin
      for (int c = 0; c < 8; c++) begin
        word[64 * half + 8 * c +: 8] = reference_sample(ref_idx, 8 * bx + c, 8 * by + 2 * beat + half);
      end
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  logic [31:0] random_state;

  function automatic logic [31:0] step(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int percent(input logic [31:0] state);
    return int'(state % 100);
  endfunction

  // --------------------------------------------------------------------------
  // Request queue and returns
  // --------------------------------------------------------------------------

  int       queue_bx[$];
  int       queue_by[$];
  int       queue_ref[$];
  longint   queue_due[$];
  longint   cycle;
  int       beat;
  logic     request_held;
  logic [47:0] request_data_held;

  initial begin
    errors            = 0;
    request_count     = 0;
    beat_count        = 0;
    outstanding_beats = 0;
    ref_req_ready     = 1'b0;
    ref_rsp_valid     = 1'b0;
    ref_rsp_data      = '0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_bx.delete();
      queue_by.delete();
      queue_ref.delete();
      queue_due.delete();
      cycle             <= 0;
      beat              <= 0;
      request_held      <= 1'b0;
      ref_req_ready     <= 1'b0;
      ref_rsp_valid     <= 1'b0;
      outstanding_beats <= 0;
      random_state      <= seed | 32'h1;
    end else begin
      logic [31:0] state;
      longint      due;
      int          next_beat;

      state     = random_state;
      next_beat = beat;

      // request rules: valid held with its data until taken
      if (request_held && (ref_req_valid !== 1'b1 || ref_req_data !== request_data_held)) begin
        $display("ERROR fabric: request valid or data changed before it was taken at %t", $realtime);
        errors++;
      end
      if (ref_req_valid === 1'b1 && ref_req_data[47:28] !== '0) begin
        $display("ERROR fabric: request reserved bits %h not zero at %t", ref_req_data[47:28], $realtime);
        errors++;
      end
      request_held      <= ref_req_valid === 1'b1 && !ref_req_ready;
      request_data_held <= ref_req_data;

      // accept a request
      if (ref_req_valid && ref_req_ready) begin
        state = step(state);
        due = cycle + longint'(latency_min);
        if (latency_max > latency_min) begin
          due += longint'(state % 32'(latency_max - latency_min + 1));
        end
        if (queue_due.size() > 0 && due < queue_due[$]) begin
          due = queue_due[$];
        end
        queue_bx.push_back(int'(signed'(ref_req_data[12:0])));
        queue_by.push_back(int'(signed'(ref_req_data[25:13])));
        queue_ref.push_back(int'(ref_req_data[27:26]));
        queue_due.push_back(due);
        request_count++;
      end

      // return a beat
      if (ref_rsp_valid && ref_rsp_ready) begin
        beat_count++;
        next_beat = beat + 1;
        if (next_beat == 4) begin
          next_beat = 0;
          void'(queue_bx.pop_front());
          void'(queue_by.pop_front());
          void'(queue_ref.pop_front());
          void'(queue_due.pop_front());
        end
      end
      beat <= next_beat;

      // a raised valid stays up until taken
      state = step(state);
      if (!ref_rsp_valid || ref_rsp_ready) begin
        if (queue_due.size() > 0 && queue_due[0] <= cycle && !hold_returns && percent(state) >= return_gap_pct) begin
          ref_rsp_valid <= 1'b1;
          ref_rsp_data  <= block_beat(queue_bx[0], queue_by[0], queue_ref[0], next_beat);
        end else begin
          ref_rsp_valid <= 1'b0;
        end
      end

      // request ready
      state = step(state);
      ref_req_ready <= percent(state) < request_ready_pct;

      outstanding_beats <= 4 * queue_due.size() - next_beat;
      random_state      <= state;
      cycle             <= cycle + 1;
    end
  end

endmodule
