// a write must not land on an unread entry, and a read must take the oldest one
// Positions may carry the pointers' wrap bit above the entry index (POINTER_BITS one more than
// POSITION_BITS), which tells a full FIFO from an empty one when a side adopts a pointer.
module fifo_order_check #(
  parameter string NAME = "fifo",
  parameter int POSITION_BITS = 3,
  parameter int POINTER_BITS = POSITION_BITS,
  parameter int WIDTH = 1,
  parameter bit COMPARE = 1
) (
  input logic                    write_clk,
  input logic                    write_rst_n,
  input logic                    write,
  input logic [POINTER_BITS-1:0] write_position,
  input logic [WIDTH-1:0]        write_data,
  input logic                    write_adopt,
  input logic [POINTER_BITS-1:0] write_adopt_position,
  input logic                    read_clk,
  input logic                    read_rst_n,
  input logic                    read,
  input logic [POINTER_BITS-1:0] read_position,
  input logic [WIDTH-1:0]        read_data,
  input logic                    read_adopt,
  input logic [POINTER_BITS-1:0] read_adopt_position
);

  localparam int DEPTH = 1 << POSITION_BITS;

  function automatic int index(logic [POINTER_BITS-1:0] position);
    return int'(position) % DEPTH;
  endfunction

  int positions [$];
  logic [WIDTH-1:0] contents [$];
  bit unread [DEPTH];
  bit armed = 0;
  int writes = 0;
  int reads = 0;
  int errors = 0;

  // the macro pins have no reset, so nothing is judged before both sides have left their first reset
  always @(posedge write_rst_n or posedge read_rst_n) armed <= armed | (write_rst_n === 1'b1 && read_rst_n === 1'b1);

  // a write side that adopts a pointer gives up the entries it wrote at and after that pointer
  always @(posedge write_clk) begin
    if (armed) begin
      if (write === 1'b1) begin
        writes++;
        if (unread[index(write_position)] || positions.size() >= DEPTH) begin
          errors++;
          $error("%s write when full: entry %0d written with %0d entries unread", NAME, write_position, positions.size());
        end
        unread[index(write_position)] = 1;
        positions.push_back(int'(write_position));
        contents.push_back(write_data);
      end
      if (write_adopt === 1'b1 && int'(write_adopt_position) inside {positions}) begin
        while (positions.size() > 0 && positions[positions.size() - 1] != int'(write_adopt_position)) begin
          unread[index(positions.pop_back())] = 0;
          void'(contents.pop_back());
        end
        unread[index(positions.pop_back())] = 0;
        void'(contents.pop_back());
      end
    end
  end

  // a read side that adopts a pointer flushes every entry ahead of it
  always @(posedge read_clk) begin
    if (armed) begin
      if (read === 1'b1) begin
        reads++;
        if (positions.size() == 0 || positions[0] != int'(read_position)) begin
          errors++;
          $error("%s read when empty: entry %0d read with %0d entries unread", NAME, read_position, positions.size());
        end else begin
          if (COMPARE && read_data !== contents[0]) begin
            errors++;
            $error("%s entry %0d read as %h, written as %h", NAME, read_position, read_data, contents[0]);
          end
          unread[index(positions.pop_front())] = 0;
          void'(contents.pop_front());
        end
      end
      if (read_adopt === 1'b1) begin
        while (positions.size() > 0 && positions[0] != int'(read_adopt_position)) begin
          unread[index(positions.pop_front())] = 0;
          void'(contents.pop_front());
        end
      end
    end
  end

  // printed only on a failure, because the testbench's verdict must stay the last line of a passing run
  final if (errors > 0) $display("%s order check: %0d writes, %0d reads, %0d errors", NAME, writes, reads, errors);

endmodule

// Other runs fill the input FIFO on purpose (stall, reset_transfer), so a drop fails only the restart run.
module input_drop_check (
  input logic clk,
  input logic rst_n,
  input logic entry_complete,
  input logic take_entry
);

  string test_name;
  bit active = 0;
  int entries = 0;
  int drops = 0;

  initial begin
    if ($value$plusargs("test=%s", test_name)) active = (test_name == "restart");
  end

  always @(posedge clk) begin
    if (active && rst_n === 1'b1 && entry_complete === 1'b1) begin
      entries++;
      if (take_entry !== 1'b1) begin
        drops++;
        $error("input FIFO drop: an entry completed with the input FIFO full was dropped");
      end
    end
  end

  final if (drops > 0) $display("input FIFO drop check: %0d entries, %0d dropped", entries, drops);

endmodule

// The sign-off bench may not reach inside the design, so this file is compiled only with the RTL in the
// four-state run, and the checks report through $error.
bind sample_domain input_drop_check u_input_drop_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .entry_complete (entry_complete),
  .take_entry     (take_entry)
);

bind input_fifo fifo_order_check #(.NAME("input FIFO"), .POSITION_BITS(3), .POINTER_BITS(4), .WIDTH(157), .COMPARE(1)) u_order_check (
  .write_clk            (write_clk),
  .write_rst_n          (write_rst_n),
  .write                (write_accept),
  .write_position       (write_pointer),
  .write_data           (write_data),
  .write_adopt          (write_adopt),
  .write_adopt_position (read_answer),
  .read_clk             (read_clk),
  .read_rst_n           (read_rst_n),
  .read                 (read_accept),
  .read_position        (read_pointer),
  .read_data            (read_data),
  .read_adopt           (read_adopt),
  .read_adopt_position  (write_answer)
);

// entry e lies in macro e[0] at word e[9:1], and the enables are the macros' own pins
bind output_fifo fifo_order_check #(.NAME("output FIFO"), .POSITION_BITS(10), .WIDTH(1), .COMPARE(0)) u_order_check (
  .write_clk            (write_clk),
  .write_rst_n          (write_rst_n),
  .write                (|macro_write_enable),
  .write_position       ({macro_write_address, macro_write_enable[1]}),
  .write_data           (1'b0),
  .write_adopt          (adopt_write),
  .write_adopt_position (link_answer_pointer[9:0]),
  .read_clk             (read_clk),
  .read_rst_n           (read_rst_n),
  .read                 (|macro_read_enable),
  .read_position        ({macro_read_address, macro_read_enable[1]}),
  .read_data            (1'b0),
  .read_adopt           (adopt_read),
  .read_adopt_position  (core_answer_pointer[9:0])
);
