# Canceller placement repair, before the resizer

# Lift the hold on the test inputs
# The resizer leaves alone a net that case analysis holds, so scan_en and
# test_mode are freed while it repairs. The scan enable net of 9,893 pins
# and the clock gates' test enable (test_mode or scan_en) then get buffer
# trees. In the session of the global placement the resizer kept skipping
# those nets, so the repair runs here in a session of its own.
unset_case_analysis [get_ports {scan_en test_mode}]
