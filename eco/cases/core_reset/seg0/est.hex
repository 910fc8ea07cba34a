1
05b91f04136e026a8600c4bdff1dcafd760efbd02ffa2781
