module kdt_prefix_sum
  import kdt_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  output logic [3:0] read_group,
  input  group_t     read_counts,
  output logic       write_enable,
  output logic [3:0] write_group,
  output group_t     write_counts,
  output logic       done
);

  logic   reading;
  logic   captured;
  logic [3:0] captured_group;
  count_t count0;
  count_t count1;
  count_t count2;
  count_t count3;
  count_t partial1;
  count_t partial2;
  count_t partial3;
  count_t partial4;
  count_t total;

  // Done is raised six cycles before the last group is written, so that a pass launched
  // on it reaches stage 4 one cycle after that write.
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      captured <= 1'b0;
      write_enable <= 1'b0;
      done <= 1'b0;
      read_group <= 4'd0;
    end
    else begin
      if (start) begin
        reading <= 1'b1;
        read_group <= 4'd0;
      end
      else if (reading) begin
        reading <= read_group != 4'd15;
        read_group <= read_group + 4'd1;
      end
      captured <= reading;
      write_enable <= captured;
      done <= reading & (read_group == 4'd11);
    end
  end

  // the selected group is registered before its partial sums
  always_ff @(posedge clk) begin
    captured_group <= read_group;
    count0 <= read_counts[0 * COUNT_WIDTH +: COUNT_WIDTH];
    count1 <= read_counts[1 * COUNT_WIDTH +: COUNT_WIDTH];
    count2 <= read_counts[2 * COUNT_WIDTH +: COUNT_WIDTH];
    count3 <= read_counts[3 * COUNT_WIDTH +: COUNT_WIDTH];
  end

  always_ff @(posedge clk) begin
    write_group <= captured_group;
    partial1 <= count0;
    partial2 <= count0 + count1;
    partial3 <= count0 + count1 + count2;
    partial4 <= (count0 + count1) + (count2 + count3);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      total <= '0;
    end
    else if (write_enable) begin
      total <= total + partial4;
    end
  end

  assign write_counts = {total + partial3, total + partial2, total + partial1, total};

endmodule
