// Register-ring traffic that the testbench sends and still expects back
class mecc_tb_ring;

  localparam int MAX_REQUESTS = 2048;

  static logic [15:0] request_header [MAX_REQUESTS];
  static logic [15:0] request_data [MAX_REQUESTS];
  static logic [15:0] response_data [MAX_REQUESTS];
  static bit          response_done [MAX_REQUESTS];
  static bit          request_sent [MAX_REQUESTS];
  static longint      request_edge [MAX_REQUESTS];
  static int          request_count = 0;
  static logic [1:0]  node_id = 2'd0;
  static longint      ring_cycle = 0;

  // Flits to send, tagged 2 * request + flit, or -1 for a packet passed through
  static logic [15:0] tx_data [$];
  static int          tx_tag [$];
  static int          tx_budget = -1;

  // Responses in the order the node must send them, and packets it must forward
  static int          ring_expect [$];
  static logic [31:0] forward_expect [$];

  static function int request(bit write, logic [5:0] address, logic [15:0] data);
    int seq = request_count;
    request_count++;
    if (seq >= MAX_REQUESTS) $fatal(1, "bench request table full");
    request_header[seq] = {1'b0, write, node_id, 6'd0, address};
    request_data[seq] = write ? data : 16'(mecc_tb_random::next());
    response_done[seq] = 1'b0;
    request_sent[seq] = 1'b0;
    request_edge[seq] = ring_cycle;
    tx_data.push_back(request_header[seq]);
    tx_tag.push_back(2 * seq);
    tx_data.push_back(request_data[seq]);
    tx_tag.push_back(2 * seq + 1);
    ring_expect.push_back(seq);
    return seq;
  endfunction

  static task automatic wait_response(int seq, output logic [15:0] value);
    wait (response_done[seq]);
    value = response_data[seq];
  endtask

  static task automatic read(logic [5:0] address, output logic [15:0] value);
    wait_response(request(1'b0, address, 16'd0), value);
  endtask

  static task automatic write(logic [5:0] address, logic [15:0] value);
    logic [15:0] echo;
    wait_response(request(1'b1, address, value), echo);
  endtask

  static task automatic expect_value(logic [5:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    read(address, value);
    mecc_tb_log::check(value === expected, $sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  static function void forward(logic [15:0] header, logic [15:0] data);
    tx_data.push_back(header);
    tx_tag.push_back(-1);
    tx_data.push_back(data);
    tx_tag.push_back(-1);
    forward_expect.push_back({header, data});
  endfunction

  // A ring reset drops every flit and packet on its way
  static function void reset();
    tx_data.delete();
    tx_tag.delete();
    ring_expect.delete();
    forward_expect.delete();
    tx_budget = -1;
  endfunction

endclass
