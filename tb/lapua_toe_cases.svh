// Directed cases of later fixes, included by the review cases' file. Each group of cases
// lives in a file of its own under cases/, and test_cases() runs every group in turn.

  `include "cases/ack_timer.svh"
  `include "cases/release.svh"

  task automatic test_cases();
    cases_ack_timer();
    cases_release();
  endtask
