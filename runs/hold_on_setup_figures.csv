level,figure,value,source,command,run,commit
ifu_bank,hold_on_setup_paths_counted,100,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c23,c957f61
ifu_bank,hold_on_setup_paths,0,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c23,c957f61
ifu_bank,hold_on_setup_slack_min_ps,259.4,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c23,c957f61
ifu_bank,hold_on_setup_slack_max_ps,285.9,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c23,c957f61
ifu_bank,hold_on_setup_buffers,0,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c23,c957f61
ifu_bank,hold_on_setup_delay_ps,0.0,build/checks/hold_on_setup/ifu_bank.log,make hold-on-setup,c23,c957f61
ifu_top,hold_on_setup_paths_counted,100,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c23,c957f61
ifu_top,hold_on_setup_paths,58,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c23,c957f61
ifu_top,hold_on_setup_slack_min_ps,32.6,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c23,c957f61
ifu_top,hold_on_setup_slack_max_ps,103.9,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c23,c957f61
ifu_top,hold_on_setup_buffers,202,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c23,c957f61
ifu_top,hold_on_setup_delay_ps,7022.7,build/checks/hold_on_setup/ifu_top.log,make hold-on-setup,c23,c957f61
