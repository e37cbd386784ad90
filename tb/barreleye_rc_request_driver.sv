// barreleye-rc request driver
`timescale 1ns/1ps

module barreleye_rc_request_driver #(
  parameter int MAX_BEATS = 16384,
  parameter int MAX_REQUESTS = 4096
) (
  input  logic        clk,
  input  longint      cycle,
  input  int          release_count,
  input  int          valid_mode,
  input  int          gap_percent,
  input  logic        flush,
  input  int          flush_request,
  input  int          flush_beat,
  output logic        req_valid,
  output logic        req_last,
  output logic [63:0] req_data,
  input  logic        req_ready,
  output int          accepted_count
);

  logic [64:0] beats [0:MAX_BEATS-1];
  longint accepted_cycle [0:MAX_REQUESTS-1];
  int beat_index;
  int request_index;
  longint unsigned random_state;

  // load the request beats of this run
  initial begin
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E3779B97F4A7C15 ^ longint'(seed) * 64'd7919;
    for (int index = 0; index < MAX_BEATS; index++) beats[index] = '0;
    $readmemh({"tests/cases/", test_name, "_requests.hex"}, beats);
    beat_index = 0;
    request_index = 0;
    accepted_count = 0;
    req_valid = 1'b0;
    req_last = 1'b0;
    req_data = '0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:16]);
  endfunction

  // drive beats, counting accepted requests
  always @(posedge clk) begin
    logic transferred;
    transferred = req_valid && req_ready;
    if (flush) begin
      beat_index = flush_beat;
      request_index = flush_request;
      accepted_count <= flush_request;
      req_valid <= 1'b0;
    end else begin
      if (transferred) begin
        if (req_last) begin
          accepted_cycle[request_index] = cycle;
          request_index++;
          accepted_count <= request_index;
        end
        beat_index++;
      end

      // keep a beat up until it transfers, insert gaps only between beats
      if (req_valid && !transferred) begin
        req_valid <= 1'b1;
      end else if (request_index < release_count && beat_index < MAX_BEATS) begin
        if (valid_mode == 1 && (next_random() % 100) < gap_percent) begin
          req_valid <= 1'b0;
        end else begin
          req_valid <= 1'b1;
          req_data <= beats[beat_index][63:0];
          req_last <= beats[beat_index][64];
        end
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

endmodule
