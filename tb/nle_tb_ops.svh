  // OPERATION EXECUTOR
  // The runs hand each access or compound step to this one process and wait for it. The
  // simulator used by sign-off inlines every task call, so calling the access tasks from each
  // run would copy them hundreds of times and make the bench slow to build.
  op_t op_code;
  bit [31:0] op_args [6];
  bit [31:0] op_result;
  bit op_busy = 0;

  initial begin : executor
    forever begin
      wait (op_busy);
      case (op_code)
        OP_WRITE: exec_write_response(op_args[0][11:0], op_args[1], op_args[2][3:0], op_result);
        OP_READ: exec_read(op_args[0][11:0], op_result);
        OP_WRITE_CFG: exec_write_cfg(int'(op_args[0]), int'(op_args[1]));
        OP_READ_WINDOW: exec_read_window(int'(op_args[0]), int'(op_args[1]), op_result);
        OP_READ_COEFFICIENTS: exec_read_coefficients();
        OP_READ_ALL: exec_read_all();
        OP_WAIT_STATUS: exec_wait_status(int'(op_args[0]), op_args[1][0], int'(op_args[2]));
        OP_START_SWEEP: exec_start_sweep(op_args[0][0]);
        OP_CAPTURE_AND_WAIT: exec_capture_and_wait();
        OP_WRITE_SHAPED: exec_write_shaped(op_args[0][11:0], op_args[1], int'(op_args[2]), int'(op_args[3]), int'(op_args[4]));
        OP_READ_SHAPED: exec_read_shaped(op_args[0][11:0], int'(op_args[1]), int'(op_args[2]));
        OP_WRITE_AND_READ: exec_write_and_read(op_args[0][11:0], op_args[1], int'(op_args[2]));
        OP_READ_HELD: exec_read_held(op_args[0][11:0], op_args[1]);
        OP_LOAD_ROWS: exec_load_rows();
        OP_CONFIGURE_CASE: exec_configure_case();
        OP_READ_BACK_CAPTURE: exec_read_back_capture();
        OP_READ_AT: exec_read_at(op_args[0][11:0], int'(op_args[1]), op_result);
        default: check(0, "unknown bench operation");
      endcase
      op_busy = 0;
    end
  end

  task automatic perform(op_t code, bit [31:0] arg0 = 0, bit [31:0] arg1 = 0, bit [31:0] arg2 = 0,
                         bit [31:0] arg3 = 0, bit [31:0] arg4 = 0);
    op_code = code;
    op_args = '{arg0, arg1, arg2, arg3, arg4, 0};
    op_busy = 1;
    wait (!op_busy);
  endtask

  // OPERATIONS FOR THE RUNS
  task automatic write_reg(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
    perform(OP_WRITE, 32'(addr), data, 32'(strobe));
  endtask

  task automatic write_reg_response(bit [11:0] addr, bit [31:0] data, output bit [1:0] resp);
    perform(OP_WRITE, 32'(addr), data, 32'hF);
    resp = op_result[1:0];
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data);
    perform(OP_READ, 32'(addr));
    data = op_result;
  endtask

  task automatic read_status(output bit [31:0] status);
    perform(OP_READ, 32'(ADDR_STATUS));
    status = op_result;
  endtask

  task automatic write_cfg(int index, int value);
    perform(OP_WRITE_CFG, 32'(index), 32'(value));
  endtask

  task automatic write_weight(int k, int value);
    perform(OP_WRITE, 32'(ADDR_WEIGHT + 12'(4 * k)), field_image(value, 20), 32'hF);
  endtask

  task automatic write_table(int i, int value);
    perform(OP_WRITE, 32'(ADDR_TABLE + 12'(4 * i)), field_image(value, 18), 32'hF);
  endtask

  task automatic read_window_word(int row, int word);
    perform(OP_READ_WINDOW, 32'(row), 32'(word));
  endtask

  task automatic read_window_data(int row, int word, output bit [31:0] data);
    perform(OP_READ_WINDOW, 32'(row), 32'(word));
    data = op_result;
  endtask

  task automatic read_coefficients();
    perform(OP_READ_COEFFICIENTS);
  endtask

  task automatic read_all_registers();
    perform(OP_READ_ALL);
  endtask

  task automatic wait_status(int bit_index, bit wanted, int limit_cycles);
    perform(OP_WAIT_STATUS, 32'(bit_index), 32'(wanted), 32'(limit_cycles));
  endtask

  task automatic start_sweep(bit probe);
    perform(OP_START_SWEEP, 32'(probe));
  endtask

  task automatic capture_and_wait();
    perform(OP_CAPTURE_AND_WAIT);
  endtask

  task automatic write_shaped(bit [11:0] addr, bit [31:0] data, int aw_delay, int w_delay, int b_delay);
    perform(OP_WRITE_SHAPED, 32'(addr), data, 32'(aw_delay), 32'(w_delay), 32'(b_delay));
  endtask

  task automatic read_shaped(bit [11:0] addr, int ar_delay, int r_delay);
    perform(OP_READ_SHAPED, 32'(addr), 32'(ar_delay), 32'(r_delay));
  endtask

  task automatic write_and_read(bit [11:0] addr, bit [31:0] data, int offset);
    perform(OP_WRITE_AND_READ, 32'(addr), data, 32'(offset));
  endtask

  task automatic read_held(bit [11:0] addr, bit [31:0] data);
    perform(OP_READ_HELD, 32'(addr), data);
  endtask

  task automatic load_rows_by_window();
    perform(OP_LOAD_ROWS);
  endtask

  task automatic configure_case();
    perform(OP_CONFIGURE_CASE);
  endtask

  task automatic read_back_capture();
    perform(OP_READ_BACK_CAPTURE);
  endtask

  task automatic read_at(bit [11:0] addr, int valid_edge, output bit [31:0] data, output int edge_number);
    perform(OP_READ_AT, 32'(addr), 32'(valid_edge));
    data = op_result;
    edge_number = read_edge;
  endtask

  task automatic read_monitor(output bit [31:0] error_sum, output bit [31:0] updates);
    perform(OP_READ, 32'(ADDR_SWEEP_ERROR));
    error_sum = op_result;
    perform(OP_READ, 32'(ADDR_SWEEP_UPDATES));
    updates = op_result;
  endtask
