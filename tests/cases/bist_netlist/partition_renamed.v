module rx_module_spare;
 fakeregfile_128x64 \u_ram_0/u_macro  ();
 fakeregfile_128x64 \u_ram_1/u_macro  ();
 fakeregfile_128x64 \u_ram_2/u_macro  ();
 fakeregfile_128x64 \u_ram_3/u_macro  ();
 fakeregfile_128x64 \u_ram_4/u_macro  ();
 fakeregfile_128x64 \u_ram_5/u_macro  ();
 fakeregfile_128x64 \u_ram_6/u_macro  ();
 fakeregfile_128x64 \u_ram_7/u_macro  ();
endmodule
