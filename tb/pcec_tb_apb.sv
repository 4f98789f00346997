// APB master
`timescale 1ns/1ps

module pcec_tb_apb (
  input  logic pclk,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [7:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic pready,
  input  logic pslverr,

  // one transfer for each step of requests
  input  int requests,
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] data,
  output int served,
  output logic [31:0] read_data,
  output logic error,
  output int wait_states
);

  int max_waits = 16;

  int phase;
  int waits;
  int wanted;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    served = 0;
    read_data = '0;
    error = 1'b0;
    wait_states = 0;
    phase = 0;
    waits = 0;
    wanted = 0;
  end

  // Take requests at the falling edge, so that one made at a rising edge
  // starts its setup phase at the next rising edge.
  always @(negedge pclk)
    wanted <= requests;

  // A transfer whose pready never rises ends after max_waits cycles with
  // wait_states at -1.
  always @(posedge pclk) begin
    case (phase)
      0: begin
        if (wanted != served) begin
          psel <= 1'b1;
          penable <= 1'b0;
          pwrite <= write;
          paddr <= address;
          pwdata <= write ? data : 32'h0;
          phase <= 1;
        end
      end
      1: begin
        penable <= 1'b1;
        waits <= 0;
        phase <= 2;
      end
      default: begin
        if (pready === 1'b1 || waits == max_waits - 1) begin
          read_data <= prdata;
          error <= pslverr === 1'b1;
          wait_states <= pready === 1'b1 ? waits : -1;
          served <= served + 1;
          if (wanted != served + 1) begin
            // a transfer queued during this one follows without an idle cycle
            penable <= 1'b0;
            pwrite <= write;
            paddr <= address;
            pwdata <= write ? data : 32'h0;
            phase <= 1;
          end else begin
            psel <= 1'b0;
            penable <= 1'b0;
            pwrite <= 1'b0;
            phase <= 0;
          end
        end else begin
          waits <= waits + 1;
        end
      end
    endcase
  end

endmodule
