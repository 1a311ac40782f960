package sram_clock_macros;
  localparam int MACROS = 8;

  function automatic string macro_name(int macro);
    if (macro < 6) return $sformatf("u_bank[%0d].u_sram.u_ram", macro);
    if (macro == 6) return "u_est_bank.u_ram";
    return "u_snd_bank.u_ram";
  endfunction
endpackage

module sram_clock_bind;
  bind fakeram_256x64 sram_clock_probe sram_probe (.clk, .ce_in);
endmodule
