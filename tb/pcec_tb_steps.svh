// Walk and decision cases

task automatic step_cases(string test_name);
endtask
