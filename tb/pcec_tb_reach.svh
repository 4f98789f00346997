// Cases for the mutant survivors

task automatic reach_cases(string test_name);
endtask
