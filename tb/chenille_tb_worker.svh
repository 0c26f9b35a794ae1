// Long procedures run in one worker process, so each is built once however often the runs call it

localparam int WORK_NONE = 0;
localparam int WORK_CASE_BEGIN = 1;
localparam int WORK_CASE_END = 2;
localparam int WORK_IMAGE_END = 3;
localparam int WORK_FRAME_COMPLETE = 4;
localparam int WORK_RESULTS_DRAINED = 5;
localparam int WORK_EXPECTED = 6;

int work_code = WORK_NONE;
string work_name;
bit [7:0] work_number;
bit [7:0] work_status;
bit [7:0] work_mask;
int work_modes[$];
real work_timeout;
bit [11:0] work_bg_level;
bit [12:0] work_offset;
bit [127:0] work_records[$];

initial begin
  forever begin
    wait (work_code != WORK_NONE);
    case (work_code)
      WORK_CASE_BEGIN: case_begin_body(work_name);
      WORK_CASE_END: case_end_body(work_name, work_status, work_mask, work_modes, work_timeout);
      WORK_IMAGE_END: image_end_body(work_name, work_status, work_mask, work_timeout);
      WORK_FRAME_COMPLETE: wait_frame_complete_body(work_name, work_number, work_timeout);
      WORK_RESULTS_DRAINED: wait_results_drained_body(work_name, work_timeout);
      WORK_EXPECTED: expected_from_image_body(work_bg_level, work_offset, work_number, work_records);
      default: ;
    endcase
    work_code = WORK_NONE;
  end
end

task automatic do_work(input int code);
  wait (work_code == WORK_NONE);
  work_code = code;
  wait (work_code == WORK_NONE);
endtask

task automatic case_begin(input string name);
  work_name = name;
  do_work(WORK_CASE_BEGIN);
endtask

task automatic case_end(input string check_name, input bit [7:0] expected_status, input bit [7:0] status_mask,
                        input int modes[$], input real timeout_us);
  work_name = check_name;
  work_status = expected_status;
  work_mask = status_mask;
  work_modes = modes;
  work_timeout = timeout_us;
  do_work(WORK_CASE_END);
endtask

task automatic image_end(input string check_name, input bit [7:0] expected_status, input bit [7:0] status_mask,
                         input real timeout_us);
  work_name = check_name;
  work_status = expected_status;
  work_mask = status_mask;
  work_timeout = timeout_us;
  do_work(WORK_IMAGE_END);
endtask

task automatic wait_frame_complete(input string name, input bit [7:0] number, input real timeout_us);
  work_name = name;
  work_number = number;
  work_timeout = timeout_us;
  do_work(WORK_FRAME_COMPLETE);
endtask

task automatic wait_results_drained(input string name, input real timeout_us);
  work_name = name;
  work_timeout = timeout_us;
  do_work(WORK_RESULTS_DRAINED);
endtask

task automatic expected_from_image(input bit [11:0] bg_level, input bit [12:0] offset, input bit [7:0] frame_number,
                                   output bit [127:0] records[$]);
  work_bg_level = bg_level;
  work_offset = offset;
  work_number = frame_number;
  do_work(WORK_EXPECTED);
  records = work_records;
endtask
