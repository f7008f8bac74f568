// Checks that fetch requests follow each core's jobs in decode order.
module fetch_checker (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        fab_req_valid,
  input  logic        fab_req_ready,
  input  logic [33:0] fab_req_addr
);

  import ref_model::*;

  typedef struct packed {
    logic [1:0]  core;
    logic [7:0]  frame;
    logic [15:0] region;
    logic [1:0]  pass;
    logic [3:0][7:0]  frame_position;   // per core, after this job was taken
    logic [3:0][15:0] region_position;
  } pass_t;

  bit            checking = 0;
  int            errors = 0;
  int            jobs = 0;
  int            restarts = 0;
  int            passes = 0;
  list_t         orders [4];           // decode order of each core's current plan frame
  int            order_frame [4] = '{-1, -1, -1, -1};

  // PLAN
  int            frames [4][$];        // frames of each core, in order
  int            frame_position [4];
  int            region_position [4];

  // JOB IN PROGRESS
  address_list_t job;
  int            job_position = 0;
  int            job_core = 0;
  int            job_frame = 0;
  int            job_region = 0;
  int            job_pass_length = 12;
  pass_t         history [$];
  bit            resync = 0;

  function automatic void clear();
    for (int core = 0; core < 4; core++) begin
      frames[core].delete();
      frame_position[core] = 0;
      region_position[core] = 0;
      order_frame[core] = -1;
    end
    job.delete();
    job_position = 0;
    history.delete();
    resync = 0;
  endfunction

  function automatic void add_frame(int core, int frame);
    frames[core].push_back(frame);
  endfunction

  // Next job of a core that makes requests: its region, or -1 when there is none or its frame has no setup yet.
  function automatic int next_region(int core, output int frame);
    frame = 0;
    while (frame_position[core] < frames[core].size()) begin
      setup_t setup;
      frame = frames[core][frame_position[core]];
      if (!has_setup(core, frame))
        return -1;
      setup = setup_of(core, frame);
      if (order_frame[core] != frame) begin
        orders[core] = decode_order(setup);
        order_frame[core] = frame;
      end
      if (setup.sources != 0 && region_position[core] < region_count(setup))
        return orders[core][region_position[core]];
      frame_position[core]++;
      region_position[core] = 0;
    end
    return -1;
  endfunction

  function automatic void record_pass();
    pass_t entry;
    entry.core = 2'(job_core);
    entry.frame = 8'(job_frame);
    entry.region = 16'(job_region);
    entry.pass = 2'(job_position / job_pass_length);
    for (int core = 0; core < 4; core++) begin
      entry.frame_position[core] = 8'(frame_position[core]);
      entry.region_position[core] = 16'(region_position[core]);
    end
    history.push_back(entry);
    passes++;
    if (history.size() > 8)
      void'(history.pop_front());
  endfunction

  // Starts a new job whose first request is address, if some core's next job begins so. A core that has moved to
  // a later frame of its plan leaves the rest of its frame unreleased, so the first job of a later frame also counts.
  function automatic bit start_job(logic [33:0] address);
    for (int step = 0; step < 4; step++) begin
      int core;
      int frame;
      int region;
      setup_t setup;
      address_list_t requests;
      core = (job_core + 1 + step) % 4;
      region = next_region(core, frame);
      if (region < 0)
        continue;
      setup = setup_of(core, frame);
      requests = job_requests(setup, region);
      for (int later = frame_position[core] + 1; later < frames[core].size() && requests[0] != address; later++) begin
        setup_t later_setup;
        if (!has_setup(core, frames[core][later]))
          break;
        later_setup = setup_of(core, frames[core][later]);
        if (later_setup.sources == 0)
          continue;
        requests = job_requests(later_setup, decode_order(later_setup)[0]);
        if (requests[0] == address) begin
          frame_position[core] = later;
          region_position[core] = 0;
          frame = frames[core][later];
          region = decode_order(later_setup)[0];
          setup = later_setup;
        end
      end
      if (requests[0] != address)
        continue;
      job = requests;
      job_position = 0;
      job_core = core;
      job_frame = frame;
      job_region = region;
      job_pass_length = pass_length(setup, region);
      region_position[core]++;
      jobs++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Restarts at the first request of a recent pass.
  function automatic bit restart_pass(logic [33:0] address);
    for (int index = history.size() - 1; index >= 0; index--) begin
      pass_t entry;
      setup_t setup;
      address_list_t requests;
      int length;
      int start;
      entry = history[index];
      setup = setup_of(int'(entry.core), int'(entry.frame));
      requests = job_requests(setup, int'(entry.region));
      length = pass_length(setup, int'(entry.region));
      start = int'(entry.pass) * length;
      if (requests[start] != address)
        continue;
      job = requests;
      job_position = start;
      job_core = int'(entry.core);
      job_frame = int'(entry.frame);
      job_region = int'(entry.region);
      job_pass_length = length;
      for (int core = 0; core < 4; core++) begin
        frame_position[core] = int'(entry.frame_position[core]);
        region_position[core] = int'(entry.region_position[core]);
      end
      while (history.size() > index)
        void'(history.pop_back());
      restarts++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void fail(logic [33:0] address);
    errors++;
    $display("[%0t] fetch: request %h does not follow the jobs; job in progress core %0d frame %0d region %0d at request %0d of %0d, expected %h",
             $time, address, job_core, job_frame, job_region, job_position, job.size(),
             job_position < job.size() ? job[job_position] : 34'h0);
    for (int core = 0; core < 4; core++) begin
      int frame;
      int region;
      region = next_region(core, frame);
      if (region >= 0)
        $display("  core %0d next job: frame %0d region %0d, first request %h", core, frame, region,
                 job_requests(setup_of(core, frame), region)[0]);
    end
    checking = 0;
  endfunction

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      resync = 1'b1;
    end else if (checking && fab_req_valid && fab_req_ready) begin
      bit matched;
      matched = 1'b0;
      if (resync)
        matched = restart_pass(fab_req_addr);
      if (!matched && job_position < job.size()) begin
        if (job[job_position] == fab_req_addr && !(resync && job_position % job_pass_length != 0))
          matched = 1'b1;
        else
          fail(fab_req_addr);
      end else if (!matched) begin
        matched = start_job(fab_req_addr);
        if (!matched)
          fail(fab_req_addr);
      end
      if (matched) begin
        resync = 1'b0;
        if (job_position % job_pass_length == 0)
          record_pass();
        job_position++;
      end
    end
  end

endmodule
