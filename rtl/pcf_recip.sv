// Sequential divider forming floor(2^32 / (n * 2047)) for the active-channel count.
module pcf_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  n,
  output logic        busy,
  output logic        done,
  output logic [21:0] recip
);

  // CONTROL

  logic [4:0] step_count;
  logic       last_step;

  assign last_step = busy && step_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step_count <= '0;
    end else begin
      done <= last_step && !start;
      if (start) begin
        busy <= 1'b1;
        step_count <= 5'd21;
      end else if (busy) begin
        busy <= !last_step;
        step_count <= step_count - 5'd1;
      end
    end
  end

  // DIVISION

  // The quotient is below 2^22 for every n > 0, so the first 11 quotient bits are zero and the
  // division starts from the partial remainder 2^32 >> 22 = 1024.
  logic [18:0] divisor;
  logic        divisor_zero;
  logic [18:0] remainder;
  logic [21:0] quotient;
  logic [19:0] doubled;
  logic [18:0] difference;
  logic        quotient_bit;

  assign doubled = {remainder, 1'b0};
  assign difference = doubled[18:0] - divisor;
  assign quotient_bit = doubled >= 20'(divisor);

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= {n, 11'b0} - 19'(n);
      divisor_zero <= n == '0;
      remainder <= 19'd1024;
    end else if (busy) begin
      remainder <= quotient_bit ? difference : doubled[18:0];
      quotient <= {quotient[20:0], quotient_bit};
    end
  end

  // RESULT

  // The quotient stops shifting with the last step, so the result holds until the next start.
  assign recip = divisor_zero ? '0 : quotient;

endmodule
