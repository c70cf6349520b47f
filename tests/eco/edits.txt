# instance  pin  old net  new net
u3          A    n1       n2
