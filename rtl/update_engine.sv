// The update engine makes every write to the MAC and ARP tables, and it clears both tables after each
// core reset. It then runs one operation at a time, taking a software command, a due aging step, the head
// of the learn queue or an aging step not yet due, in that order, once the notice FIFO has room for all of
// the operation's notices. An operation reads its buckets in a free slot, decides and encodes over a few
// cycles, writes in a later free slot and then writes its notices.
module update_engine
  import evpn_pkg::*;
#(
  parameter int MAC_WAYS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       mac_eng_valid,
  output logic                       mac_eng_write,
  output logic [71:0]                mac_eng_key,
  output logic                       mac_eng_all_index,
  output logic [10:0]                mac_eng_index,
  output logic [MAC_WAYS-1:0][10:0]  mac_eng_bucket,
  output logic [MAC_WAYS-1:0]        mac_eng_write_enable,
  output logic [MAC_WAYS-1:0][116:0] mac_eng_write_data,
  input  logic                       mac_eng_grant,
  input  logic                       mac_eng_result_valid,
  input  logic [MAC_WAYS-1:0][108:0] mac_eng_result_entry,
  input  logic [MAC_WAYS-1:0][116:0] mac_eng_result_raw,
  input  logic [MAC_WAYS-1:0]        mac_eng_result_match,
  input  logic [MAC_WAYS-1:0]        mac_eng_result_error,
  input  logic [MAC_WAYS-1:0][10:0]  mac_eng_result_bucket,
  output logic                       arp_eng_valid,
  output logic                       arp_eng_write,
  output logic [55:0]                arp_eng_key,
  output logic                       arp_eng_all_index,
  output logic [10:0]                arp_eng_index,
  output logic [ARP_WAYS-1:0][10:0]  arp_eng_bucket,
  output logic [ARP_WAYS-1:0]        arp_eng_write_enable,
  output logic [ARP_WAYS-1:0][116:0] arp_eng_write_data,
  input  logic                       arp_eng_grant,
  input  logic                       arp_eng_result_valid,
  input  logic [ARP_WAYS-1:0][108:0] arp_eng_result_entry,
  input  logic [ARP_WAYS-1:0][116:0] arp_eng_result_raw,
  input  logic [ARP_WAYS-1:0]        arp_eng_result_match,
  input  logic [ARP_WAYS-1:0]        arp_eng_result_error,
  input  logic [ARP_WAYS-1:0][10:0]  arp_eng_result_bucket,
  input  logic                       pop_valid,
  input  logic [71:0]                pop_key,
  input  logic [12:0]                pop_tep,
  output logic                       pop_ready,
  output logic                       active_valid,
  output logic [71:0]                active_key,
  output logic [12:0]                active_tep,
  output logic                       failed_valid,
  output logic [71:0]                failed_key,
  output logic                       failed_clear,
  input  logic                       step_due,
  input  logic                       step_ready,
  input  logic [10:0]                step_index,
  output logic                       step_taken,
  output logic                       notice_valid,
  output logic [95:0]                notice_data,
  input  logic [8:0]                 notice_free_count,
  output logic                       clearing,
  input  logic                       cmd_request,
  input  logic [3:0]                 cmd_op,
  input  logic                       cmd_table,
  input  logic [2:0]                 cmd_way,
  input  logic [10:0]                cmd_bucket,
  input  logic [7:0]                 cmd_check_flip,
  input  logic [116:0]               cmd_image,
  input  logic                       axi_in_reset,
  output logic                       cmd_busy,
  output logic [2:0]                 cmd_code,
  output logic [2:0]                 cmd_result_way,
  output logic [10:0]                cmd_result_bucket,
  output logic [116:0]               cmd_result,
  output logic                       learn_pulse,
  output logic                       bucket_full_pulse
);

  // Engine states
  localparam logic [3:0] STATE_CLEAR = 4'd0;
  localparam logic [3:0] STATE_IDLE = 4'd1;
  localparam logic [3:0] STATE_READ = 4'd2;
  localparam logic [3:0] STATE_WAIT = 4'd3;
  localparam logic [3:0] STATE_DECIDE = 4'd4;
  localparam logic [3:0] STATE_BUILD = 4'd5;
  localparam logic [3:0] STATE_ENCODE = 4'd6;
  localparam logic [3:0] STATE_WRITE = 4'd7;
  localparam logic [3:0] STATE_NOTICE = 4'd8;
  localparam logic [3:0] STATE_FINISH = 4'd9;

  // Operation kinds
  localparam logic [1:0] KIND_LEARN = 2'd0;
  localparam logic [1:0] KIND_AGING = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;

  // Sources of the new entry
  localparam logic [2:0] ENTRY_ZERO = 3'd0;
  localparam logic [2:0] ENTRY_LEARN = 3'd1;
  localparam logic [2:0] ENTRY_INSERT = 3'd2;
  localparam logic [2:0] ENTRY_FOUND = 3'd3;
  localparam logic [2:0] ENTRY_IMAGE = 3'd4;

  // Contents of the result registers
  localparam logic [1:0] RESULT_ZERO = 2'd0;
  localparam logic [1:0] RESULT_ENTRY = 2'd1;
  localparam logic [1:0] RESULT_RAW = 2'd2;

  localparam logic [2:0] LAST_WAY = 3'(MAC_WAYS - 1);

  logic [3:0]  state;
  logic [1:0]  op_kind;
  logic        op_table;
  logic [12:0] op_tep;
  logic [71:0] eng_key;
  logic        eng_all_index;
  logic [10:0] eng_index;
  logic        eng_write;
  logic [MAC_WAYS-1:0][10:0]  eng_bucket;
  logic [MAC_WAYS-1:0]        eng_write_enable;
  logic [MAC_WAYS-1:0][116:0] eng_write_data;
  logic [10:0] clear_index;

  // Software command registers
  logic         request_delayed;
  logic         command_start;
  logic         command_pending;
  logic [3:0]   command_op;
  logic         command_table;
  logic [2:0]   command_way;
  logic [10:0]  command_bucket;
  logic [7:0]   command_flip;
  logic [108:0] command_data;
  logic         command_bad;
  logic         command_notice;
  logic         command_abort_seen;
  logic         command_cancel;

  // Read result registers
  logic [MAC_WAYS-1:0][108:0] found_entry;
  logic [MAC_WAYS-1:0]        found_match;
  logic [MAC_WAYS-1:0]        found_error;
  logic [MAC_WAYS-1:0][10:0]  found_bucket;
  logic [116:0]               found_raw;

  // Decision registers
  logic [MAC_WAYS-1:0] decided_write_ways;
  logic [MAC_WAYS-1:0] decided_expire;
  logic [2:0]          decided_way;
  logic [10:0]         decided_bucket;
  logic [2:0]          decided_entry;
  logic                decided_notice;
  logic [2:0]          decided_notice_type;
  logic [2:0]          decided_code;
  logic [1:0]          decided_result;
  logic                decided_learn;
  logic                decided_full;

  // Notice sequencing and check bits
  logic [2:0]                 notice_way;
  logic [MAC_WAYS-1:0][7:0]   encoded_check;
  logic [MAC_WAYS-1:0][108:0] new_entry;

  // Aging notice selection
  logic [108:0] aged_entry;
  logic         notice_expire;

  // Table access handshakes
  logic granted;
  logic result_valid;
  logic clear_advance;

  assign granted = (mac_eng_valid & mac_eng_grant) | (arp_eng_valid & arp_eng_grant);
  assign result_valid = op_table ? arp_eng_result_valid : mac_eng_result_valid;
  assign clear_advance = mac_eng_valid & mac_eng_grant & arp_eng_valid & arp_eng_grant;

  // Command intake
  // The request strobe lasts one AXI cycle, so we act on its rising edge. The delay flop
  // samples through reset, so a strobe raised while the core is in reset never starts a command.
  always_ff @(posedge clk) begin
    request_delayed <= cmd_request;
  end

  assign command_start = cmd_request & ~request_delayed & ~cmd_busy;

  always_ff @(posedge clk) begin
    if (command_start) begin
      command_op <= cmd_op;
      command_table <= cmd_table;
      command_way <= cmd_way;
      command_bucket <= cmd_bucket;
      command_flip <= cmd_check_flip;
      command_data <= cmd_image[108:0];
      command_bad <= (cmd_op == 4'd0)
                   | (cmd_op > OP_RAW_WRITE)
                   | (((cmd_op == OP_RAW_READ) | (cmd_op == OP_RAW_WRITE))
                      & (cmd_table ? (cmd_way >= 3'(ARP_WAYS)) : (cmd_way > LAST_WAY)));
      command_notice <= (cmd_table == 1'b0)
                      & ((cmd_op == OP_INSERT) | (cmd_op == OP_DELETE) | (cmd_op == OP_RAW_WRITE));
    end
  end

  // Source selection
  logic room_one;
  logic room_ways;
  logic take_command;
  logic take_due_aging;
  logic take_learn;
  logic take_aging;
  logic idle;

  assign idle = (state == STATE_IDLE);
  assign room_one = (notice_free_count != 9'd0);
  assign room_ways = (notice_free_count >= 9'(MAC_WAYS));
  assign take_command = idle & command_pending & ~axi_in_reset & (~command_notice | command_bad | room_one);
  assign take_due_aging = idle & ~command_pending & step_due & room_ways;
  assign take_learn = idle & ~command_pending & ~step_due & pop_valid & room_one;
  assign take_aging = idle & ~command_pending & ~step_due & ~pop_valid & step_ready & room_ways;

  assign pop_ready = take_learn;
  assign step_taken = take_due_aging | take_aging;

  // The failed list is emptied when an aging step starts, and when a software command's MAC table
  // write is granted, since that write may free a way of a listed key's buckets or write the key.
  logic command_written;

  assign command_written = (state == STATE_WRITE) & granted & (op_kind == KIND_COMMAND) & ~op_table;
  assign failed_clear = step_taken | command_written;

  // An AXI reset cancels a command until its write has been granted
  logic cancel_exit;

  assign command_cancel = (op_kind == KIND_COMMAND) & (axi_in_reset | command_abort_seen);
  assign cancel_exit = command_cancel
                     & (((state == STATE_WAIT) & result_valid)
                        | (state == STATE_DECIDE)
                        | (state == STATE_BUILD)
                        | (state == STATE_ENCODE)
                        | ((state == STATE_WRITE) & ~granted));

  // Operation sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      clearing <= 1'b1;
      clear_index <= 11'd0;
      mac_eng_valid <= 1'b0;
      arp_eng_valid <= 1'b0;
      active_valid <= 1'b0;
      op_kind <= KIND_LEARN;
      notice_valid <= 1'b0;
      notice_way <= 3'd0;
    end else begin
      case (state)
        STATE_CLEAR: begin
          mac_eng_valid <= 1'b1;
          arp_eng_valid <= 1'b1;
          if (clear_advance) begin
            clear_index <= clear_index + 11'd1;
          end
          if (clear_advance & (clear_index == 11'd2047)) begin
            mac_eng_valid <= 1'b0;
            arp_eng_valid <= 1'b0;
            clearing <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (take_command) begin
            op_kind <= KIND_COMMAND;
            op_table <= command_table;
            if (command_bad | (command_op == OP_RAW_WRITE)) begin
              state <= STATE_DECIDE;
            end else begin
              mac_eng_valid <= ~command_table;
              arp_eng_valid <= command_table;
              state <= STATE_READ;
            end
          end else if (take_due_aging | take_aging) begin
            op_kind <= KIND_AGING;
            op_table <= 1'b0;
            mac_eng_valid <= 1'b1;
            state <= STATE_READ;
          end else if (take_learn) begin
            op_kind <= KIND_LEARN;
            op_table <= 1'b0;
            op_tep <= pop_tep;
            active_valid <= 1'b1;
            mac_eng_valid <= 1'b1;
            state <= STATE_READ;
          end
        end

        // A granted read is always collected, so no stale result can reach a later operation
        STATE_READ: begin
          if (granted) begin
            mac_eng_valid <= 1'b0;
            arp_eng_valid <= 1'b0;
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (result_valid) begin
            state <= command_cancel ? STATE_IDLE : STATE_DECIDE;
          end
        end

        STATE_DECIDE: begin
          state <= command_cancel ? STATE_IDLE : STATE_BUILD;
        end

        STATE_BUILD: begin
          state <= command_cancel ? STATE_IDLE : STATE_ENCODE;
        end

        STATE_ENCODE: begin
          if (command_cancel) begin
            state <= STATE_IDLE;
          end else if (|decided_write_ways) begin
            mac_eng_valid <= ~op_table;
            arp_eng_valid <= op_table;
            state <= STATE_WRITE;
          end else begin
            state <= STATE_NOTICE;
          end
        end

        // Once granted the write is final, so a cancel counts only before the grant
        STATE_WRITE: begin
          if (granted) begin
            mac_eng_valid <= 1'b0;
            arp_eng_valid <= 1'b0;
            state <= STATE_NOTICE;
          end else if (command_cancel) begin
            mac_eng_valid <= 1'b0;
            arp_eng_valid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        // Aging writes one notice per expired way, in way order
        STATE_NOTICE: begin
          if (op_kind == KIND_AGING) begin
            notice_valid <= notice_expire;
            notice_way <= notice_way + 3'd1;
            if (notice_way == LAST_WAY) begin
              notice_way <= 3'd0;
              state <= STATE_FINISH;
            end
          end else begin
            notice_valid <= decided_notice;
            state <= STATE_FINISH;
          end
        end

        // Finish, the last step of every operation. The unused state codes land here too.
        default: begin
          notice_valid <= 1'b0;
          active_valid <= 1'b0;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Table access registers
  always_ff @(posedge clk) begin
    if (state == STATE_CLEAR) begin
      eng_write <= 1'b1;
      eng_write_enable <= '1;
      for (int way = 0; way < MAC_WAYS; way++) begin
        eng_bucket[way] <= clear_advance ? clear_index + 11'd1 : clear_index;
        eng_write_data[way] <= '0;
      end
    end else if (idle) begin
      eng_write <= 1'b0;
      if (take_command) begin
        eng_key <= command_table ? {16'd0, command_data[24:1], command_data[56:25]}
                                 : {command_data[41:18], command_data[89:42]};
        eng_all_index <= (command_op == OP_RAW_READ);
        eng_index <= command_bucket;
      end else if (take_due_aging | take_aging) begin
        eng_all_index <= 1'b1;
        eng_index <= step_index;
      end else begin
        eng_key <= pop_key;
        eng_all_index <= 1'b0;
      end
    end else if (state == STATE_BUILD) begin
      for (int way = 0; way < MAC_WAYS; way++) begin
        eng_write_data[way][108:0] <= new_entry[way];
      end
    end else if (state == STATE_ENCODE) begin
      eng_write <= 1'b1;
      eng_write_enable <= decided_write_ways;
      for (int way = 0; way < MAC_WAYS; way++) begin
        eng_bucket[way] <= (command_op == OP_RAW_WRITE) & (op_kind == KIND_COMMAND) ? command_bucket
                                                                                   : found_bucket[way];
        eng_write_data[way][116:109] <= encoded_check[way];
      end
    end
  end

  assign mac_eng_write = eng_write;
  assign mac_eng_key = eng_key;
  assign mac_eng_all_index = eng_all_index;
  assign mac_eng_index = eng_index;
  assign mac_eng_bucket = eng_bucket;
  assign mac_eng_write_enable = eng_write_enable;
  assign mac_eng_write_data = eng_write_data;
  assign arp_eng_write = eng_write;
  assign arp_eng_key = eng_key[55:0];
  assign arp_eng_all_index = eng_all_index;
  assign arp_eng_index = eng_index;
  assign arp_eng_bucket = eng_bucket[ARP_WAYS-1:0];
  assign arp_eng_write_enable = eng_write_enable[ARP_WAYS-1:0];
  assign arp_eng_write_data = eng_write_data[ARP_WAYS-1:0];

  assign active_key = eng_key;
  assign active_tep = op_tep;
  assign failed_key = eng_key;

  // Read capture
  always_ff @(posedge clk) begin
    if ((state == STATE_WAIT) & result_valid) begin
      for (int way = 0; way < MAC_WAYS; way++) begin
        if (!op_table) begin
          found_entry[way] <= mac_eng_result_entry[way];
          found_match[way] <= mac_eng_result_match[way];
          found_error[way] <= mac_eng_result_error[way];
          found_bucket[way] <= mac_eng_result_bucket[way];
        end else if (way < ARP_WAYS) begin
          found_entry[way] <= arp_eng_result_entry[way % ARP_WAYS];
          found_match[way] <= arp_eng_result_match[way % ARP_WAYS];
          found_error[way] <= arp_eng_result_error[way % ARP_WAYS];
          found_bucket[way] <= arp_eng_result_bucket[way % ARP_WAYS];
        end else begin
          found_entry[way] <= '0;
          found_match[way] <= 1'b0;
          found_error[way] <= 1'b0;
          found_bucket[way] <= '0;
        end
      end
      for (int way = 0; way < MAC_WAYS; way++) begin
        if (command_way == 3'(way)) begin
          found_raw <= op_table ? arp_eng_result_raw[way % ARP_WAYS] : mac_eng_result_raw[way];
        end
      end
    end
  end

  // Way conditions
  // An ARP read fills only the low ways, and every other operation reads all the MAC ways.
  logic [MAC_WAYS-1:0] way_present;
  logic [MAC_WAYS-1:0] way_free;
  logic [MAC_WAYS-1:0] way_ageable;
  logic [MAC_WAYS-1:0] way_expire;
  logic [MAC_WAYS-1:0] way_same_tep;
  logic                hit_any;
  logic [2:0]          hit_way;
  logic                free_any;
  logic [2:0]          free_way;
  logic                hit_static;
  logic [1:0]          hit_age;
  logic                hit_same_tep;

  always_comb begin
    for (int way = 0; way < MAC_WAYS; way++) begin
      way_present[way] = ~op_table | (way < ARP_WAYS);
      way_free[way] = way_present[way] & ~found_entry[way][ENTRY_VALID] & ~found_error[way];
      way_ageable[way] = way_present[way] & found_entry[way][ENTRY_VALID] & ~found_entry[way][MAC_STATIC]
                       & ~found_error[way];
      way_expire[way] = way_ageable[way] & (found_entry[way][MAC_AGE_MSB:MAC_AGE_LSB] == 2'd3);
      way_same_tep[way] = found_entry[way][MAC_REMOTE] & (found_entry[way][MAC_DEST_MSB:MAC_DEST_LSB] == op_tep);
    end
  end

  // Lowest hit and lowest free way
  always_comb begin
    hit_any = 1'b0;
    hit_way = 3'd0;
    free_any = 1'b0;
    free_way = 3'd0;
    for (int way = MAC_WAYS - 1; way >= 0; way--) begin
      if (found_match[way]) begin
        hit_any = 1'b1;
        hit_way = 3'(way);
      end
      if (way_free[way]) begin
        free_any = 1'b1;
        free_way = 3'(way);
      end
    end
  end

  always_comb begin
    hit_static = 1'b0;
    hit_age = 2'd0;
    hit_same_tep = 1'b0;
    for (int way = 0; way < MAC_WAYS; way++) begin
      if (hit_way == 3'(way)) begin
        hit_static = found_entry[way][MAC_STATIC];
        hit_age = found_entry[way][MAC_AGE_MSB:MAC_AGE_LSB];
        hit_same_tep = way_same_tep[way];
      end
    end
  end

  // Decision
  logic                decide_write;
  logic [2:0]          decide_way;
  logic [2:0]          decide_entry;
  logic                decide_notice;
  logic [2:0]          decide_notice_type;
  logic [2:0]          decide_code;
  logic [1:0]          decide_result;
  logic                decide_learn;
  logic                decide_full;

  always_comb begin
    decide_write = 1'b0;
    decide_way = 3'd0;
    decide_entry = ENTRY_ZERO;
    decide_notice = 1'b0;
    decide_notice_type = NOTICE_LEARN;
    decide_code = CODE_DONE;
    decide_result = RESULT_ZERO;
    decide_learn = 1'b0;
    decide_full = 1'b0;
    case (op_kind)
      KIND_LEARN: begin
        decide_entry = ENTRY_LEARN;
        if (hit_any) begin
          decide_way = hit_way;
          if (hit_static) begin
            decide_write = 1'b0;
          end else if (hit_same_tep) begin
            decide_write = (hit_age != 2'd0);
          end else begin
            decide_write = 1'b1;
            decide_notice = 1'b1;
            decide_notice_type = NOTICE_MOVE;
            decide_learn = 1'b1;
          end
        end else if (free_any) begin
          decide_write = 1'b1;
          decide_way = free_way;
          decide_notice = 1'b1;
          decide_notice_type = NOTICE_LEARN;
          decide_learn = 1'b1;
        end else begin
          decide_notice = 1'b1;
          decide_notice_type = NOTICE_LEARN_DROP;
          decide_full = 1'b1;
        end
      end

      KIND_COMMAND: begin
        decide_notice = command_notice;
        if (command_bad) begin
          decide_code = CODE_BAD_COMMAND;
          decide_notice = 1'b0;
        end else begin
          case (command_op)
            OP_SEARCH: begin
              decide_way = hit_way;
              decide_entry = hit_any ? ENTRY_FOUND : ENTRY_ZERO;
              decide_code = hit_any ? CODE_DONE : CODE_NOT_FOUND;
              decide_result = RESULT_ENTRY;
            end
            OP_INSERT: begin
              decide_write = hit_any | free_any;
              decide_way = hit_any ? hit_way : free_way;
              decide_entry = (hit_any | free_any) ? ENTRY_INSERT : ENTRY_ZERO;
              decide_notice = command_notice & (hit_any | free_any);
              decide_notice_type = NOTICE_SW_INSERT;
              decide_code = (hit_any | free_any) ? CODE_DONE : CODE_FULL;
              decide_result = RESULT_ENTRY;
            end
            OP_DELETE: begin
              decide_write = hit_any;
              decide_way = hit_way;
              decide_notice = command_notice & hit_any;
              decide_notice_type = NOTICE_SW_DELETE;
              decide_code = hit_any ? CODE_DONE : CODE_NOT_FOUND;
            end
            OP_RAW_READ: begin
              decide_way = command_way;
              decide_result = RESULT_RAW;
            end
            default: begin
              decide_write = 1'b1;
              decide_way = command_way;
              decide_entry = ENTRY_IMAGE;
              decide_notice_type = NOTICE_RAW_WRITE;
            end
          endcase
        end
      end

      default: begin
        decide_code = CODE_NONE;
      end
    endcase
  end

  logic [10:0] decide_bucket;

  always_comb begin
    decide_bucket = command_bucket;
    if ((command_op != OP_RAW_READ) & (command_op != OP_RAW_WRITE)) begin
      decide_bucket = '0;
      for (int way = 0; way < MAC_WAYS; way++) begin
        if (decide_way == 3'(way)) begin
          decide_bucket = found_bucket[way];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECIDE) begin
      decided_way <= decide_way;
      decided_entry <= decide_entry;
      decided_notice <= decide_notice;
      decided_notice_type <= decide_notice_type;
      decided_code <= decide_code;
      decided_result <= decide_result;
      decided_learn <= decide_learn;
      decided_full <= decide_full;
      decided_expire <= (op_kind == KIND_AGING) ? way_expire : '0;
      decided_bucket <= decide_bucket;
      for (int way = 0; way < MAC_WAYS; way++) begin
        if (op_kind == KIND_AGING) begin
          decided_write_ways[way] <= way_ageable[way];
        end else begin
          decided_write_ways[way] <= decide_write & (decide_way == 3'(way));
        end
      end
    end
  end

  // New entries
  logic [108:0] learn_entry;
  logic [108:0] insert_entry;
  logic [108:0] decided_found;
  logic [108:0] single_entry;
  logic [108:0] notice_entry;
  logic [95:0]  single_notice;

  assign learn_entry = {19'd0, eng_key[47:0], eng_key[71:48], op_tep, 1'b1, 2'd0, 1'b0, 1'b1};
  assign insert_entry = command_table ? {4'd0, command_data[104:1], 1'b1}
                                      : {19'd0, command_data[89:4], 2'd0, command_data[1], 1'b1};

  always_comb begin
    decided_found = '0;
    for (int way = 0; way < MAC_WAYS; way++) begin
      if (decided_way == 3'(way)) begin
        decided_found = found_entry[way];
      end
    end
  end

  always_comb begin
    case (decided_entry)
      ENTRY_LEARN: single_entry = learn_entry;
      ENTRY_INSERT: single_entry = insert_entry;
      ENTRY_FOUND: single_entry = decided_found;
      ENTRY_IMAGE: single_entry = command_data;
      default: single_entry = '0;
    endcase
  end

  // Deletes report the entry as it was, every other notice the entry as written
  assign notice_entry = (decided_notice_type == NOTICE_SW_DELETE) ? decided_found : single_entry;

  always_comb begin
    for (int way = 0; way < MAC_WAYS; way++) begin
      if (op_kind != KIND_AGING) begin
        new_entry[way] = single_entry;
      end else if (decided_expire[way]) begin
        new_entry[way] = '0;
      end else begin
        new_entry[way] = found_entry[way];
        new_entry[way][MAC_AGE_MSB:MAC_AGE_LSB] = found_entry[way][MAC_AGE_MSB:MAC_AGE_LSB] + 2'd1;
      end
    end
  end

  always_comb begin
    single_notice = {3'd0, notice_entry[89:5], notice_entry[MAC_REMOTE], notice_entry[MAC_STATIC],
                     (decided_notice_type == NOTICE_LEARN_DROP) ? 3'd0 : decided_way, decided_notice_type};
    if (decided_notice_type == NOTICE_RAW_WRITE) begin
      single_notice[NOTICE_DEST_MSB:NOTICE_DEST_LSB] = {2'd0, command_bucket};
    end
  end

  // Check bits
  for (genvar way = 0; way < MAC_WAYS; way++) begin : g_encode
    logic [7:0] check;

    secded_encode #(
      .DATA_BITS (ENTRY_DATA_BITS)
    ) u_encode (
      .data  (eng_write_data[way][108:0]),
      .check (check)
    );

    // Raw writes flip the requested check bits for error tests
    assign encoded_check[way] = check ^ ((decided_entry == ENTRY_IMAGE) ? command_flip : 8'd0);
  end

  // Notice output
  always_comb begin
    aged_entry = '0;
    notice_expire = 1'b0;
    for (int way = 0; way < MAC_WAYS; way++) begin
      if (notice_way == 3'(way)) begin
        aged_entry = found_entry[way];
        notice_expire = decided_expire[way];
      end
    end
  end

  // Single notices are built with the entry and held until the notice step
  always_ff @(posedge clk) begin
    if (state == STATE_BUILD) begin
      notice_data <= single_notice;
    end else if ((state == STATE_NOTICE) & (op_kind == KIND_AGING)) begin
      notice_data <= {3'd0, aged_entry[89:5], aged_entry[MAC_REMOTE], aged_entry[MAC_STATIC], notice_way,
                      NOTICE_AGE_OUT};
    end
  end

  // Event pulses
  assign learn_pulse = (state == STATE_FINISH) & (op_kind == KIND_LEARN) & decided_learn;
  assign bucket_full_pulse = (state == STATE_FINISH) & (op_kind == KIND_LEARN) & decided_full;
  assign failed_valid = bucket_full_pulse;

  // Command status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      command_abort_seen <= 1'b0;
      cmd_busy <= 1'b0;
      cmd_code <= CODE_ABORTED;
      cmd_result_way <= 3'd0;
      cmd_result_bucket <= 11'd0;
      cmd_result <= '0;
    end else begin
      if (command_start) begin
        command_pending <= 1'b1;
        command_abort_seen <= 1'b0;
        cmd_busy <= 1'b1;
      end
      if (take_command) begin
        command_pending <= 1'b0;
      end
      if (cmd_busy & axi_in_reset) begin
        command_abort_seen <= 1'b1;
      end
      if ((op_kind == KIND_COMMAND) & (state == STATE_FINISH) & ~command_cancel) begin
        cmd_busy <= 1'b0;
        cmd_code <= decided_code;
        cmd_result_way <= (decided_code == CODE_DONE) ? decided_way : 3'd0;
        cmd_result_bucket <= (decided_code == CODE_DONE) ? decided_bucket : 11'd0;
        case (decided_result)
          RESULT_ENTRY: cmd_result <= {8'd0, eng_write_data[0][108:0]};
          RESULT_RAW: cmd_result <= found_raw;
          default: cmd_result <= '0;
        endcase
      end
      if (cancel_exit | (command_cancel & (state == STATE_FINISH))) begin
        cmd_busy <= 1'b0;
      end
      if (axi_in_reset) begin
        cmd_code <= CODE_NONE;
        cmd_result_way <= 3'd0;
        cmd_result_bucket <= 11'd0;
        cmd_result <= '0;
        if (command_pending) begin
          command_pending <= 1'b0;
          cmd_busy <= 1'b0;
        end
      end
    end
  end

endmodule
