module rx_module;
 fakeregfile_128x64 \u_ram_0/u_macro  ();
 fakeregfile_128x64 \u_ram_1/u_macro  ();
 fakeregfile_128x64 \u_ram_2/u_macro  ();
 fakeregfile_128x64 \u_ram_3/u_macro  ();
