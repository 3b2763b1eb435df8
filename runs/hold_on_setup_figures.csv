level,figure,value,source,command,run,commit
ifu_bank,hold_on_setup_paths_counted,100,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c30,59d436a
ifu_bank,hold_on_setup_paths,0,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c30,59d436a
ifu_bank,hold_on_setup_slack_min_ps,259.4,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c30,59d436a
ifu_bank,hold_on_setup_slack_max_ps,285.9,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c30,59d436a
ifu_bank,hold_on_setup_buffers,0,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c30,59d436a
ifu_bank,hold_on_setup_delay_ps,0.0,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c30,59d436a
ifu_top,hold_on_setup_paths_counted,100,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c30,59d436a
ifu_top,hold_on_setup_paths,41,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c30,59d436a
ifu_top,hold_on_setup_slack_min_ps,43.4,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c30,59d436a
ifu_top,hold_on_setup_slack_max_ps,101.5,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c30,59d436a
ifu_top,hold_on_setup_buffers,57,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c30,59d436a
ifu_top,hold_on_setup_delay_ps,2085.8,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c30,59d436a
