# Constraint check after placement

# Mark the section so that the flow check can tell a clean report from none
puts "check_setup after global placement"
check_setup -verbose
puts "end of check_setup"
