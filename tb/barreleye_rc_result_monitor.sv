// barreleye-rc result monitor
`timescale 1ns/1ps

module barreleye_rc_result_monitor #(
  parameter int MAX_BEATS = 16384,
  parameter int MAX_RESULTS = 4096
) (
  input  logic        clk,
  input  longint      cycle,
  input  logic        core_in_reset,
  input  int          ready_mode,
  input  int          stall_percent,
  input  logic        frame_req,
  input  logic        flush,
  input  int          flush_result,
  input  int          flush_beat,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [63:0] res_data,
  output logic        res_ready,
  output int          delivered_count,
  output logic        mid_result,
  output int          errors
);

  logic [64:0] expected [0:MAX_BEATS-1];
  longint header_cycle [0:MAX_RESULTS-1];
  logic [3:0] header_status [0:MAX_RESULTS-1];
  logic header_seen [0:MAX_RESULTS-1];
  int expected_results;
  int beat_index;
  int result_index;
  int beat_in_result;
  int stall_left;
  logic previous_valid;
  logic previous_ready;
  logic [63:0] previous_data;
  logic previous_last;
  longint unsigned random_state;

  // load the expected results of this run
  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'hD1B54A32D192ED03 ^ longint'(seed) * 64'd104729;
    for (int index = 0; index < MAX_BEATS; index++) expected[index] = '0;
    $readmemh({"tests/cases/", test_name, "_results.hex"}, expected);
    expected_results = 0;
    for (int index = 0; index < MAX_BEATS; index++) begin
      if (expected[index][64]) expected_results++;
    end
    for (int index = 0; index < MAX_RESULTS; index++) begin
      header_seen[index] = 1'b0;
      header_cycle[index] = 0;
      header_status[index] = '0;
    end
    beat_index = 0;
    result_index = 0;
    beat_in_result = 0;
    stall_left = 0;
    delivered_count = 0;
    mid_result = 1'b0;
    errors = 0;
    res_ready = 1'b1;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:16]);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0t] cycle %0d result %0d: %s", $realtime, cycle, result_index, message);
  endtask

  // check and count result beats
  always @(posedge clk) begin
    logic next_ready;
    if (flush) begin
      beat_index = flush_beat;
      result_index = flush_result;
      beat_in_result = 0;
      delivered_count <= flush_result;
      mid_result <= 1'b0;
      previous_valid = 1'b0;
    end else if (!core_in_reset) begin

      // a beat once offered is held until it transfers
      if (previous_valid && !previous_ready) begin
        if (!res_valid) fail("res_valid fell before the beat transferred");
        else if (res_data !== previous_data || res_last !== previous_last)
          fail("res_data or res_last changed while res_valid waited");
      end

      // note when each header first appears
      if (res_valid && beat_in_result == 0 && result_index < MAX_RESULTS && !header_seen[result_index]) begin
        header_seen[result_index] = 1'b1;
        header_cycle[result_index] = cycle;
        header_status[result_index] = res_data[63:60];
      end

      // compare a transferred beat
      if (res_valid && res_ready) begin
        if (result_index >= expected_results) begin
          fail($sformatf("unexpected result beat %h", res_data));
        end else if (res_data !== expected[beat_index][63:0] || res_last !== expected[beat_index][64]) begin
          fail($sformatf("beat %0d: got last %b data %h, expected last %b data %h", beat_in_result,
                         res_last, res_data, expected[beat_index][64], expected[beat_index][63:0]));
        end
        beat_index++;
        if (res_last) begin
          result_index++;
          beat_in_result = 0;
        end else begin
          beat_in_result++;
        end
        delivered_count <= result_index;
        mid_result <= beat_in_result != 0;
      end
      previous_valid = res_valid;
      previous_ready = res_ready;
      previous_data = res_data;
      previous_last = res_last;
    end else begin
      previous_valid = 1'b0;
    end

    // choose the next ready; results are always taken while frame_req is high
    case (ready_mode)
      0: next_ready = 1'b1;
      1: next_ready = (next_random() % 100) >= stall_percent;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          next_ready = 1'b0;
        end else if ((next_random() % 100) < stall_percent / 4) begin
          stall_left = 1 + int'(next_random() % 40);
          next_ready = 1'b0;
        end else begin
          next_ready = 1'b1;
        end
      end
      default: next_ready = 1'b0;
    endcase
    res_ready <= next_ready || frame_req;
  end

endmodule
