// Test state shared by the runs

// Mutable test state lives in an object of its own, because Verilator 5.046 drops a write to a scalar of the running
// object made inside a loop nested in another loop with a timing control, when it is read after the outer loop.
class chip_state;

  // Status as the chip must report it, -1 where not known
  int pointer_expected;
  int counters[8];

  // Core side observations
  longint unsigned core_cycle;
  int busy_run;
  int busy_longest;
  int busy_starts;
  int busy_falls;
  int host_file;
  bit released_once;
  bit irq_seen;
  int reports_announced;

  // Shadow of the ring words that random traffic wrote, and what is known of the receiver
  logic [63:0] ring[int];
  bit rx_on;
  bit idle_known;

  function new();
    pointer_expected = 0;
    foreach (counters[i]) begin
      counters[i] = 0;
    end
    core_cycle = 0;
    busy_run = 0;
    busy_longest = 0;
    busy_starts = 0;
    busy_falls = 0;
    host_file = 0;
    released_once = 1'b0;
    irq_seen = 1'b0;
    reports_announced = 0;
    rx_on = 1'b0;
    idle_known = 1'b1;
  endfunction

endclass
