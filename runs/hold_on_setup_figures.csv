level,figure,value,source,command,run,commit
ifu_bank,hold_on_setup_paths_counted,100,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c20,b97a29d
ifu_bank,hold_on_setup_paths,1,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c20,b97a29d
ifu_bank,hold_on_setup_slack_min_ps,262.8,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c20,b97a29d
ifu_bank,hold_on_setup_slack_max_ps,285.0,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c20,b97a29d
ifu_bank,hold_on_setup_buffers,1,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c20,b97a29d
ifu_bank,hold_on_setup_delay_ps,30.2,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c20,b97a29d
ifu_top,hold_on_setup_paths_counted,100,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c20,b97a29d
ifu_top,hold_on_setup_paths,22,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c20,b97a29d
ifu_top,hold_on_setup_slack_min_ps,58.6,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c20,b97a29d
ifu_top,hold_on_setup_slack_max_ps,95.7,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c20,b97a29d
ifu_top,hold_on_setup_buffers,51,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c20,b97a29d
ifu_top,hold_on_setup_delay_ps,1754.0,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c20,b97a29d
