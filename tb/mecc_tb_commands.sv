// Host commands of a run, in the order they are offered
class mecc_tb_commands;

  localparam int MAX_COMMANDS = 4096;

    typedef struct {
      bit            write;
      bit            partial;
      bit [29:0]     addr;
      bit [29:0]     phys;
      bit [511:0]    wdata;
      bit [63:0]     wmask;
      bit [3:0][4:0] plan_errors;
      bit [3:0][9:0] plan_dies;
      bit            hold;
      bit            accepted;
      bit            responded;
      bit            reset_dropped;
      int            attempts;
      int            tag;
      int            delivered;
      int            last_class;
      bit            read_final;
      bit            write_sent;
      bit            write_done;
      bit            dropped;
      bit [511:0]    last_raw;
      int            status;
      longint        last_beat_edge;
      bit            oldest_at_landing;
      longint        accept_edge;
      longint        respond_edge;
    } command_t;

  static command_t cmds [MAX_COMMANDS];
  static int count = 0;

  // Region r maps to (37 r + 5) mod 1024, one to one
  static function logic [9:0] map_target(logic [9:0] region);
    return 10'((int'(region) * 37 + 5) % 1024);
  endfunction

  static function logic [29:0] physical(logic [29:0] address);
    return {map_target(address[29:20]), address[19:0]};
  endfunction

  // Write data is random, and a read carries random data and mask that the engine must ignore
  static function int create(bit write, logic [29:0] address, logic [63:0] mask);
    int id = count;
    count++;
    if (id >= MAX_COMMANDS) $fatal(1, "bench command table full");
    cmds[id] = '{default: '0};
    cmds[id].write = write;
    cmds[id].partial = write && mask != '1;
    cmds[id].addr = address;
    cmds[id].phys = physical(address);
    cmds[id].wdata = mecc_tb_random::line();
    cmds[id].wmask = write ? mask : {mecc_tb_random::next(), mecc_tb_random::next()};
    cmds[id].last_class = -1;
    cmds[id].status = -1;
    return id;
  endfunction

  // Media faults from attempt first_attempt on; later attempts repeat the last plan
  static function void plan(int id, int first_attempt, int errors, logic [9:0] dies);
    for (int k = first_attempt; k < 4; k++) begin
      cmds[id].plan_errors[k] = 5'(errors);
      cmds[id].plan_dies[k] = dies;
    end
  endfunction

endclass
