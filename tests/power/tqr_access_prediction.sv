// Prediction memory access monitor
module tqr_access_prediction (
  input  logic       clk,
  input  logic       rst_n_sync,
  input  logic       read_request,
  input  logic       write_take,
  input  logic       consume_word,
  input  logic       pred_ce,
  input  logic       pred_we,
  input  logic [7:0] pred_addr
);

  longint       ce_count;
  longint       read_count;
  longint       write_count;
  longint       repeat_count;
  longint       unmatched;
  longint       consumed;
  logic         last_read;
  logic         last_write;
  logic [255:0] read_since_write;

  // Match each macro access with the request of the cycle before
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      last_read <= 1'b0;
      last_write <= 1'b0;
    end else begin
      last_read <= read_request;
      last_write <= write_take;
      if (pred_ce) begin
        ce_count <= ce_count + 1;
      end
      if (pred_ce !== (last_read || last_write) || (pred_ce && pred_we !== last_write) ||
          (last_read && last_write)) begin
        unmatched <= unmatched + 1;
      end
      if (pred_ce && pred_we) begin
        write_count <= write_count + 1;
        read_since_write[pred_addr] <= 1'b0;
      end else if (pred_ce) begin
        read_count <= read_count + 1;
        if (read_since_write[pred_addr]) begin
          repeat_count <= repeat_count + 1;
        end
        read_since_write[pred_addr] <= 1'b1;
      end
      if (consume_word) begin
        consumed <= consumed + 1;
      end
    end
  end

  // Report the counts when the run ends; a word read but never consumed is unused
  final begin
    $display("access memory u_pred_mem ce %0d read %0d write %0d repeat %0d unmatched %0d values_used %0d reads_without_use %0d",
             ce_count, read_count, write_count, repeat_count, unmatched, 4 * consumed, read_count - consumed);
  end

endmodule
