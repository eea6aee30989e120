// Cases from the second reading of the design plan, one task each

  `include "review/age_run_end.svh"
  `include "review/pure_ack.svh"
  `include "review/access_beside_segment.svh"
  `include "review/ring_pass.svh"
  `include "review/old_ack.svh"
  `include "review/punt_gate_reset.svh"

  // Directed cases of later fixes
  `include "lapua_toe_cases.svh"

  task automatic test_review();
    review_age_run_end();
    review_pure_ack();
    review_access_beside_segment();
    review_ring_pass();
    review_old_ack();
    review_punt_gate_reset();
    test_cases();
  endtask
