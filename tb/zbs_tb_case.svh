  // case files written by the model
  localparam int CASE_WORDS = 16384;
  localparam bit [63:0] END_MARKER = 64'hFFFFFFFFFFFFFFFF;
  localparam int ITER_MARGIN = 64;
  localparam int ROW_CYCLES = 48;
  localparam int ITERATION_ROWS = 17;
  // the sequencer's schedule: ITER_CYCLES counts 17 rows of 48 columns and the 9 cycles up to the checksum
  // compare; LOAD_CYCLES counts row finalise, the register in front of the load-update unit, its 11 stages
  // and the current buffer's port register. Nothing waits in either path, so every step shows these values.
  localparam int ITER_SCHEDULE = ITERATION_ROWS * ROW_CYCLES + 9;
  localparam int LOAD_SCHEDULE = 14;

  typedef struct {
    bit is_step;
    bit [15:0] addr;
    bit [31:0] data;
    bit reset_before;
    bit [15:0] tol;
    int iterations;
    bit [2:0] fault;
    bit converged;
    bit saturated;
    int before_index;
    int before_count;
    int during_index;
    int during_count;
    int beats_index;
  } record_t;

  bit [63:0] case_init [CASE_WORDS];
  bit [63:0] case_steps [CASE_WORDS];
  int case_init_count = 0;
  string case_name = "";
  record_t records [$];

  // the load update has a fixed latency and no row waits, so every step of a run gives one value of each
  int run_load_cycles = -1;
  int run_iter_cycles = -1;

  // sustained-run figures
  bit collect_figures = 1'b0;
  int figure_iteration = 0;
  int figure_load = 0;
  int figure_step = 0;
  int figure_steps = 0;

  function automatic beat_set_t record_beats(input record_t record);
    beat_set_t beats;
    for (int k = 0; k < 48; k++)
      beats.beat[k] = case_steps[record.beats_index + k];
    return beats;
  endfunction

  // reference: the first step of a case, run flat
  record_t reference;
  beat_set_t reference_beats;
