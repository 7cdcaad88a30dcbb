// ----------------------------------------------------------------------------
// evaluation_order.sv   Order of calls within one expression
// ----------------------------------------------------------------------------

// The testbench draws four random words into one concatenation, and passes
// two draws as arguments of one call. Each simulator prints the order in
// which it made the calls here.
module evaluation_order;

  class counter;
    bit [31:0] count;

    function bit [31:0] next();
      count++;
      return count;
    endfunction
  endclass

  counter calls;

  function automatic string pair(bit [31:0] first, bit [31:0] second);
    return $sformatf("%0d %0d", first, second);
  endfunction

  initial begin
    bit [127:0] words;

    calls = new();
    words = {calls.next(), calls.next(), calls.next(), calls.next()};
    $display("order: concatenation %0d %0d %0d %0d", words[127:96], words[95:64], words[63:32], words[31:0]);

    calls = new();
    $display("order: arguments %s", pair(calls.next(), calls.next()));
    $finish;
  end

endmodule
