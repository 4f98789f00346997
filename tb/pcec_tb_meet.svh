// Requests that meet, resets and interrupts

task automatic meet_cases(string test_name);
endtask
