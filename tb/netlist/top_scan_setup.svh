  // Brings dispatch_top into shift: every reset at its minimum length, then,
  // for the open case, the locking SIB opened with the key as manufacturing
  // test does, then test_mode and, once the forced reset is over, scan_en.
  // The key reads the same in both bit orders, since the order is not given.

  bit     setup_bits [0:255];
  integer setup_length;

  task automatic ijtag_shift_bits();
    @(negedge tck);
    ijtag_select = 1;
    ijtag_capture = 1;
    @(negedge tck);
    ijtag_capture = 0;
    for (integer j = 0; j < setup_length; j++) begin
      ijtag_shift = 1;
      ijtag_si = setup_bits[j];
      @(negedge tck);
    end
    ijtag_shift = 0;
    ijtag_update = 1;
    @(negedge tck);
    ijtag_update = 0;
    ijtag_select = 0;
  endtask

  task automatic scan_setup(input bit masked);
    for (integer b = 0; b < 32; b++) begin
      lock_key[32 + b] = b[0] ^ b[2] ^ b[3];
      lock_key[31 - b] = b[0] ^ b[2] ^ b[3];
    end

    // resets
    core_rst_n = 0;
    ctl_rst_n = 0;
    tck_rst_n = 0;
    repeat (80) @(negedge core_clk);
    core_rst_n = 1;
    ctl_rst_n = 1;
    tck_rst_n = 1;
    repeat (20) @(negedge core_clk);

    if (!masked) begin
      // open the SIB: locking SIB bit, SIB bit, trap bit
      setup_bits[0] = 0;
      setup_bits[1] = 1;
      setup_bits[2] = 0;
      setup_length = 3;
      ijtag_shift_bits();

      // the key with the locking SIB bit, the SIB closing at the same update
      setup_length = 0;
      setup_bits[setup_length] = 1;
      setup_length++;
      for (integer b = 0; b < 96; b++) begin
        setup_bits[setup_length] = 0;
        setup_length++;
      end
      for (integer b = 0; b < 64; b++) begin
        setup_bits[setup_length] = lock_key[b];
        setup_length++;
      end
      setup_bits[setup_length] = 0;
      setup_length++;
      setup_bits[setup_length] = 0;
      setup_length++;
      ijtag_shift_bits();
      repeat (8) @(negedge core_clk);
    end

    test_mode = 1;
    repeat (32) @(negedge core_clk);
    scan_en = 1;
    repeat (4) @(negedge core_clk);
  endtask
