// Handover and coarse-search cases

task automatic handover_cases(string test_name);
endtask
