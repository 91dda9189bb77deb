`timescale 1ns/1ps

module bank_split_tb;

  localparam int BANKS = 8;
  localparam int WORDS = 256;
  localparam int HALF = 128;
  localparam int HOLD_CYCLES = 3;
  localparam int HOLD_READS = 4;
  localparam int REPORTED = 10;

  logic clk = 0;
  logic read_valid = 0;
  logic [2:0] read_bank = '0;
  logic [7:0] read_address = '0;
  logic write_valid = 0;
  logic [2:0] write_bank = '0;
  logic [7:0] write_address = '0;
  logic [49:0] write_data = '0;
  logic [63:0] gather_address = '0;
  logic [7:0] clear_grant;
  logic gather_grant;
  logic [399:0] bank_data;

  pfe_bank_array dut (
    .clk            (clk),
    .scan_en        (1'b0),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .clear_banks    (8'd0),
    .clear_address  (8'd0),
    .clear_grant    (clear_grant),
    .gather_banks   (8'd0),
    .gather_address (gather_address),
    .gather_grant   (gather_grant),
    .bank_data      (bank_data)
  );

  always #5 clk = ~clk;

  // reference model
  logic [49:0] memory [BANKS][WORDS];
  bit written [BANKS][WORDS];
  bit read_back [BANKS][WORDS];
  logic [49:0] shown [BANKS];
  bit known [BANKS];
  int fresh_read [BANKS];
  bit after_read [BANKS];
  string last_access [BANKS];

  int errors = 0;
  int compares = 0;
  int reads_checked = 0;
  int holds_checked = 0;
  int cycle = 0;

  // The word's own bank and address sit in its low bits, so a word from the wrong half never matches.
  function automatic logic [49:0] pattern(int bank, int address);
    return {$urandom(), 7'($urandom()), 3'(bank), 8'(address)};
  endfunction

  // one cycle
  // The access is presented from the falling edge and bank_data is compared just before the rising
  // edge, so each read is checked while the next access is already on the inputs.
  task automatic step(bit do_read, bit do_write, int bank, int address, logic [49:0] data);
    read_valid = do_read;
    read_bank = 3'(bank);
    read_address = 8'(address);
    write_valid = do_write;
    write_bank = 3'(bank);
    write_address = 8'(address);
    write_data = data;

    #4;
    compare();

    @(posedge clk);
    fresh_read = '{default: -1};
    if (do_read) begin
      shown[bank] = memory[bank][address];
      known[bank] = written[bank][address];
      fresh_read[bank] = address;
      after_read[bank] = 1;
      last_access[bank] = $sformatf("read of word %0d in cycle %0d", address, cycle);
    end
    if (do_write) begin
      // read before write: the half's output takes the old word
      shown[bank] = memory[bank][address];
      known[bank] = written[bank][address];
      memory[bank][address] = data;
      written[bank][address] = 1;
      after_read[bank] = 0;
      last_access[bank] = $sformatf("write of word %0d in cycle %0d", address, cycle);
    end
    cycle++;

    @(negedge clk);
  endtask

  task automatic compare();
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [49:0] seen;
      seen = bank_data[50 * bank +: 50];
      if (!known[bank]) begin
        continue;
      end
      compares++;
      if (fresh_read[bank] >= 0) begin
        reads_checked++;
        read_back[bank][fresh_read[bank]] = 1;
      end
      if (after_read[bank] && fresh_read[bank] < 0) begin
        holds_checked++;
      end
      if (seen !== shown[bank]) begin
        errors++;
        if (errors <= REPORTED) begin
          $error("bank_split_tb: MISMATCH cycle %0d bank %0d: bank_data %h, expected %h after the %s", cycle, bank,
                 seen, shown[bank], last_access[bank]);
        end
      end
    end
  endtask

  task automatic read(int bank, int address);
    step(1, 0, bank, address, '0);
  endtask

  task automatic write(int bank, int address);
    step(0, 1, bank, address, pattern(bank, address));
  endtask

  task automatic idle();
    step(0, 0, 0, 0, '0);
  endtask

  initial begin
    int words_read;

    fresh_read = '{default: -1};
    @(negedge clk);

    // fill both halves, alternating
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < HALF; word++) begin
        write(bank, word);
        write(bank, HALF + word);
      end
    end

    // back-to-back reads, alternating halves
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < HALF; word++) begin
        read(bank, word);
        read(bank, WORDS - 1 - word);
      end
    end

    // each read right after a write to the other half
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < HALF; word++) begin
        write(bank, word);
        read(bank, HALF + word);
        write(bank, HALF + word);
        read(bank, word);
      end
    end

    // read data held on idle cycles
    // The idle banks take their address from gather_address, so it changes on every idle cycle to
    // show that the select follows the last access and not the address.
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int count = 0; count < HOLD_READS; count++) begin
        for (int half = 0; half < 2; half++) begin
          read(bank, half * HALF + $urandom_range(HALF - 1));
          for (int wait_cycle = 0; wait_cycle < HOLD_CYCLES; wait_cycle++) begin
            gather_address = {$urandom(), $urandom()};
            idle();
          end
          gather_address = '0;
        end
      end
    end
    idle();

    // result
    words_read = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        words_read += read_back[bank][word];
      end
    end
    $display("bank_split_tb: %0d cycles, %0d compares, %0d reads, %0d of %0d words read back, %0d holds, %0d errors",
             cycle, compares, reads_checked, words_read, BANKS * WORDS, holds_checked, errors);
    if (errors == 0 && words_read == BANKS * WORDS) begin
      $display("bank_split_tb: PASS");
    end else begin
      $error("bank_split_tb: FAIL");
    end
    $finish;
  end

endmodule
