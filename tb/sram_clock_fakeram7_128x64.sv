// each memory is two halves, u_ram0 for addr[7] low and u_ram1 for addr[7] high
package sram_clock_macros;
  localparam int MACROS = 16;

  function automatic string macro_name(int macro);
    if (macro < 12) return $sformatf("u_bank[%0d].u_sram.u_ram%0d", macro / 2, macro % 2);
    if (macro < 14) return $sformatf("u_est_bank.u_ram%0d", macro % 2);
    return $sformatf("u_snd_bank.u_ram%0d", macro % 2);
  endfunction
endpackage

module sram_clock_bind;
  bind fakeram7_128x64 sram_clock_probe sram_probe (.clk, .ce_in);
endmodule
